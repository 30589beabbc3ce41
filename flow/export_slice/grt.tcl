# ==============================================================================
# grt.tcl: global route and repair on routed wires
# ==============================================================================

read_db $::env(BUILD_DIR)/4_cts.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)

set top_layer $::env(SLICE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# M2 and M3 keep the platform's reserve for pin access. The upper layers keep
# less, because over the banks only M5 and M6 are free and the row's crossing
# traffic needs them.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.20

file mkdir $::env(BUILD_DIR)/reports
global_route -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
write_stage_reports 5_1_grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion.rpt

check_placement -verbose
global_connect
check_supplies
check_antennas

estimate_parasitics -global_routing
write_stage_reports 5_1_grt

write_db $::env(BUILD_DIR)/5_1_grt.odb
