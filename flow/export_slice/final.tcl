# ==============================================================================
# final.tcl: fill, final layout, parasitics and sign-off timing
# ==============================================================================

read_db $::env(BUILD_DIR)/5_2_route.odb
source $::env(FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every row is filled for the well and rail continuity that DRC and LVS read.
# Decap cells are left out because their M1 can break spacing to the routed
# wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
foreach name $::env(CORNERS) {
    read_spef -corner $name $::env(BUILD_DIR)/6_final.spef
}

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
write_stage_reports 6_final
