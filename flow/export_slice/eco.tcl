# ==============================================================================
# eco.tcl: B0 slice, ECO 2 on the routed A0 slice
# ==============================================================================

read_db $::env(START_DB)
source $::env(FLOW_DIR)/setup.tcl
source flow/eco/layout.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)

set top_layer $::env(SLICE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.20
file mkdir $::env(BUILD_DIR)/reports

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

estimate_parasitics -global_routing
write_stage_reports eco_grt

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -or_seed $::env(SLICE_SEED) -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/eco_antennas.rpt

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
foreach name $::env(CORNERS) {
    read_spef -corner $name $::env(BUILD_DIR)/6_final.spef
}
write_stage_reports 6_final
