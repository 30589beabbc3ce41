# ==============================================================================
# groute.tcl: global route and repair on its wires
# ==============================================================================

read_db $::env(BUILD_DIR)/4_repair.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/hold.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Over the slices only M7 is free, and the grid takes part of it.
set layers $::env(TOP_BOTTOM_LAYER)-$::env(TOP_TOP_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
file mkdir $::env(BUILD_DIR)/reports
global_route -congestion_report_file $::env(BUILD_DIR)/reports/5_groute_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "grant loop slack %.1f ps before repair" [grant_loop_slack]]

# The grant loop must keep 235 ps of setup slack at SS for ECO 1, which the
# sign-off constraints do not ask for. Repair gets a bound that much under the
# period on the loop's own paths, and it is taken off again before the reports.
set loop_state [grant_loop_state]
set period [get_property [get_clocks core_clk] period]
set_max_delay [expr {$period - $::env(TOP_LOOP_SLACK)}] -from $loop_state -to $loop_state

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_ESTIMATE_HOLD_MARGIN)
unset_path_exceptions -setup -from $loop_state -to $loop_state
hold_buffers_to_strips
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_groute_congestion_repair.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach scene $corners {
    report_slice_offsets $scene $::env(SLICE_LIB_$scene)
}
report_stage 5_groute

global_connect
check_supplies

write_db $::env(BUILD_DIR)/5_groute.odb
write_guides $::env(BUILD_DIR)/5_groute.guide
