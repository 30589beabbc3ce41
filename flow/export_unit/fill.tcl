# ==============================================================================
# fill.tcl: fill cells in every row gap
# ==============================================================================

read_db $::env(BUILD_DIR)/5_route.odb
source $::env(FLOW_DIR)/setup.tcl

filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose

global_connect
check_supplies

write_db $::env(BUILD_DIR)/5_fill.odb
