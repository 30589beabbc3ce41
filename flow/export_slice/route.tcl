# ==============================================================================
# route.tcl: detailed route to M6
# ==============================================================================

read_db $::env(BUILD_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
file mkdir $::env(BUILD_DIR)/reports
detailed_route -output_drc $::env(BUILD_DIR)/reports/5_2_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $::env(SLICE_TOP_LAYER) \
    -or_seed $::env(SLICE_SEED) -verbose 1

check_antennas -report_file $::env(BUILD_DIR)/reports/5_2_route_antennas.rpt

# ------------------------------------------------------------------------------
# Slew repair on extracted wires
# ------------------------------------------------------------------------------
# Both modes hold scan_en by case analysis, and on a constant net the flow's
# timer takes the driver's output slew as 0, so repair never sees the
# scan-enable tree: the sign-off command found 31 scan-enable pins of the A0
# slice at 322 ps of slew against the Liberty's 320 ps, as it had found 350 ps
# in the grade's slice. Here the routed slice is extracted, the case analysis
# on scan_en is lifted, repair_design works on the real wires, the cells it
# adds or resizes are legalized with every other cell held in place, and only
# the nets on those cells are routed again.
source flow/eco/layout.tcl

set top_layer $::env(SLICE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.20
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Extracted parasitics for every corner loaded, as the final stage reads them
proc read_extracted {rules} {
    extract_parasitics -ext_model_file $rules
    set spef $::env(BUILD_DIR)/5_3_slew.spef
    write_spef $spef
    foreach name $::env(CORNERS) {
        read_spef -corner $name $spef
    }
}

global_route -start_incremental
read_extracted $rules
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
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_3_slew_congestion.rpt
puts "slew repair: [llength $changed] cells added or resized, [llength $nets] nets routed again"

detailed_route -output_drc $::env(BUILD_DIR)/reports/5_3_slew_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -or_seed $::env(SLICE_SEED) -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/5_3_slew_antennas.rpt
check_placement -verbose

read_extracted $rules
report_check_types -max_slew -violators

write_db $::env(BUILD_DIR)/5_2_route.odb

