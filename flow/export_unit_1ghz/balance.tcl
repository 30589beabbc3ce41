# balance.tcl of the 1 GHz grade's top: the 850 MHz top's slice balance, with
# one more round by corner before the route stage's check
source flow/export_unit/balance.tcl

# The balance rounds even out the mean of a slice's SS and FF offsets, which
# can leave a slice past the 30 ps limit at SS alone: in run K6 the route
# stage stopped on slice 7 at -30.8 ps at SS and +3.2 ps at FF. In the route
# stage (the only one with route_details), a slice that is more than 25 ps
# early at any corner, and at most 5 ps late at every corner, gets one more
# delay buffer before the check. The new cells are routed and hold is
# repaired again on extracted wires.
rename check_slice_offsets check_slice_offsets_850
proc check_slice_offsets {scenes limit} {
    if {[info procs route_details] ne ""} {
        set lowest {}
        set highest {}
        foreach scene $scenes {
            dict for {name offset} [slice_offsets $scene $::env(SLICE_LIB_$scene)] {
                if {![dict exists $lowest $name] || $offset < [dict get $lowest $name]} {
                    dict set lowest $name $offset
                }
                if {![dict exists $highest $name] || $offset > [dict get $highest $name]} {
                    dict set highest $name $offset
                }
            }
        }
        set delayed {}
        dict for {name offset} $lowest {
            if {$offset < -25.0 && [dict get $highest $name] <= 5.0} {
                delay_slice $name
                lappend delayed [format "%s %+.1f" $name $offset]
            }
        }
        if {[llength $delayed]} {
            puts "balance by corner: delay buffers at [join $delayed {, }] ps"
            set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
            detailed_placement
            global_route
            route_details
            extract_routed_wires $rules
            repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
            hold_buffers_to_strips
            detailed_placement
            global_route
            route_details
            extract_routed_wires $rules
        }
    }
    check_slice_offsets_850 $scenes $limit
}
