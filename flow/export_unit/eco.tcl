# ==============================================================================
# eco.tcl: B0 top, ECO 1 on the routed A0 top with the B0 slice views
# ==============================================================================

read_db $::env(START_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/timing.tcl
source flow/eco/layout.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set layers $::env(TOP_BOTTOM_LAYER)-$::env(TOP_TOP_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(BUILD_DIR)/reports

# ------------------------------------------------------------------------------
# Start: A0 layout with the B0 slice views
# ------------------------------------------------------------------------------
extract_routed_wires $rules
report_stage eco_start

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
source $::env(PATCH_TCL)
place_patch $patch_insts
set repaired [repair_patch $patch_insts]
set nets [drop_empty_nets [unique_nets [concat $patch_nets [patch_net_names $repaired]]]]
destroy_wires $nets
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/eco_congestion.rpt
puts "eco: [llength $repaired] cells placed, [llength $nets] nets to route"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(TOP_BOTTOM_LAYER) -top_routing_layer $::env(TOP_TOP_LAYER) \
    -output_drc $::env(BUILD_DIR)/reports/eco_route_drc.rpt -verbose 1
check_antennas
extract_routed_wires $rules
check_slice_offsets $corners 30.0

# ------------------------------------------------------------------------------
# Fill and final layout
# ------------------------------------------------------------------------------
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

extract_routed_wires $rules
foreach scene $corners {
    report_slice_offsets $scene $::env(SLICE_LIB_$scene)
}
report_stage 6_final
