# ==============================================================================
# route.tcl of the 1 GHz grade's top: the 850 MHz detailed route, then slew
# repaired on extracted wires as an ECO on the routed layout
# ==============================================================================
# A partial sign-off run of K9c read 340 ps of slew at SS on one scan-enable
# net of the top, at slice 5's scan_en pin (at most 285.6 ps in the slice's
# Liberty) and at the SE pins of six grant-sequencer flops (at most 320 ps).
# Both modes hold scan_en by case analysis, and on a constant net the flow's
# timer takes the driver's output slew as 0, so no repair of the flow sees
# the scan-enable tree; in the grade's slice the same cause was answered the
# same way (run record K1 to K8, section 7). Here the routed top is extracted,
# the case analysis on scan_en is lifted, repair_design works on the real
# wires, the cells it adds or resizes are legalized with every other cell held
# in place, and only the nets on those cells are routed again.
source flow/export_unit/route.tcl
source flow/eco/layout.tcl

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
extract_routed_wires $rules
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators
repair_held_port_nets

# Cells that repair added or resized, and the nets on them
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set names {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend names [$net getName]
        }
    }
}
set nets [drop_empty_nets [unique_nets $names]]
destroy_wires $nets
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_route_slew_congestion.rpt
puts "slew repair: [llength $changed] cells added or resized, [llength $nets] nets routed again"

route_details
check_antennas
check_placement -verbose

# The case analysis comes back with the constraints, and the slews, timing and
# balance are read again on extracted wires.
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_routed_wires $rules
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_routed_wires $rules
check_slice_offsets $corners 30.0
report_stage 5_route

global_connect
check_supplies

write_db $::env(BUILD_DIR)/5_route.odb
