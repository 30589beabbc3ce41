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

write_db $::env(BUILD_DIR)/5_2_route.odb
