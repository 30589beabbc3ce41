# ==============================================================================
# place.tcl: placement, scan stitching and first timing
# ==============================================================================

read_db $::env(BUILD_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
read_checked_sdc $::env(SDC_FILE)
check_macros

set_routing_layers -signal M2-$::env(SLICE_TOP_LAYER) -clock M2-$::env(SLICE_TOP_LAYER)

# At a density of 0.60 the placer packed the channels and strips to that
# level and left the east margin empty, and the strips overflowed in global
# routing.
set seed $::env(SLICE_SEED)
set density 0.45

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
buffer_ports

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------
global_placement_seeded $seed -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Two chains in core_clk, stitched by location in stripes of 10 um, each
# ending near its scan output pin on a buffer of its own.
if {![info exists scan_output_buffer]} {
    set scan_output_buffer BUFx4_ASAP7_75t_R
}
stitch_scan_chains scan_in scan_out $::env(SLICE_CHAINS) 10 $scan_output_buffer
check_endpoints $::env(SDC_FILE)

global_placement_seeded $seed -incremental -timing_driven -density $density

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------
estimate_parasitics -placement
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format short > $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# The scan flops swapped in after the floorplan's grid have no supply nets yet.
global_connect
check_supplies

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
write_verilog $::env(BUILD_DIR)/3_place.v
