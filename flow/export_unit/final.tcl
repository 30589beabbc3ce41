# ==============================================================================
# final.tcl: final DEF, netlist and extracted timing of the top
# ==============================================================================

read_db $::env(BUILD_DIR)/5_fill.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/timing.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so the layout is written first.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach scene $corners {
    report_slice_offsets $scene $::env(SLICE_LIB_$scene)
}
report_stage 6_final
