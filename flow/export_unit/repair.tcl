# ==============================================================================
# repair.tcl: setup and hold repair behind the tree
# ==============================================================================

read_db $::env(BUILD_DIR)/4_cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/hold.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The grant loop must keep 235 ps of setup slack at SS for ECO 1, which the
# sign-off constraints do not ask for. Repair gets a bound that much under the
# period on the loop's own paths, and it is taken off again before the reports.
set loop_state [grant_loop_state]
set period [get_property [get_clocks core_clk] period]
set_max_delay [expr {$period - $::env(TOP_LOOP_SLACK)}] -from $loop_state -to $loop_state

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_ESTIMATE_HOLD_MARGIN)
unset_path_exceptions -setup -from $loop_state -to $loop_state
hold_buffers_to_strips
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene $corners {
    report_slice_offsets $scene $::env(SLICE_LIB_$scene)
}
report_stage 4_repair

global_connect
check_supplies

write_db $::env(BUILD_DIR)/4_repair.odb
