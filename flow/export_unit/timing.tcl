# ==============================================================================
# timing.tcl: stage reports of the top after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Grant loop
# ------------------------------------------------------------------------------
# Every register of the loop's state. The loop must keep 235 ps of setup slack
# at SS for the B0 room check.
proc grant_loop_state {} {
    get_cells [list u_sequencer.credit* u_sequencer.headroom* u_sequencer.match* \
        u_sequencer.next_seq* u_sequencer.base* g_head*.u_head.read_ptr* g_head*.u_head.occupied* \
        g_head*.u_head.head_count* g_head*.u_head.head_record_count* g_head*.u_head.head_over* \
        u_order_list.full*]
}

proc grant_loop_slack {} {
    set state [grant_loop_state]
    get_property [find_timing_paths -from $state -to $state -path_delay max] slack
}

proc report_grant_loop {} {
    set state [grant_loop_state]
    report_checks -path_delay max -from $state -to $state -group_path_count 5 -format end
    report_checks -path_delay max -from $state -to $state -fields {slew cap fanout} -digits 1
    puts [format "grant loop slack %.1f ps over %d registers" [grant_loop_slack] [llength $state]]
}

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------
proc report_stage {stage} {
    set report $::env(BUILD_DIR)/reports/${stage}_timing.rpt
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 10 -format end > $report
    report_checks -path_delay min -group_path_count 10 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew -digits 1
    report_design_area
    report_grant_loop

    # Sequencer links, slice to band and back
    report_checks -path_delay max -from [get_pins u_slice*/seq_*] -group_path_count 3 -digits 1
    report_checks -path_delay max -to [get_pins u_slice*/seq_*] -group_path_count 3 -digits 1
}
