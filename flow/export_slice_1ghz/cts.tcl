# ==============================================================================
# cts.tcl of the 1 GHz grade's slice: clock tree, scan chains by leaf, repair
# ==============================================================================
# As the 850 MHz slice's stage, with the scan chains stitched again by clock
# leaf once the tree is built, and the kit's delay cells free for hold repair.

read_db $::env(BUILD_DIR)/3_place.odb
source $::env(FLOW_DIR)/setup.tcl
read_checked_sdc $::env(SDC_FILE)

set_routing_layers -signal M2-$::env(SLICE_TOP_LAYER) -clock M2-$::env(SLICE_TOP_LAYER)

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder gives the banks a macro tree of their own, which clocks
# them far ahead of the registers. Their clock pins are taken off core_clk
# here and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst findITerm clk
}]
foreach iterm $sram_clocks {
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Skew is bounded because the tree builder would otherwise spend it on data
# paths, and the port budgets count from the registers' mean arrival. LVT
# buffers keep the latency near 300 ps at SS, which also keeps down the derated
# skew that hold repair pays for.
clock_tree_bounded_slew 25 60 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L

clock_macros_from_leaves $sram_clocks

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_leaves.tcl
restitch_by_leaf scan_in scan_out $::env(SLICE_CHAINS) 10 BUFx4_ASAP7_75t_R
detailed_placement

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
check_endpoints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF. The hold margin covers the few ps
# that flat timing at the top reads worse than the slice alone. Hold repair
# would stop at its default of 20% new buffers, and the scan paths between
# neighbouring flops alone take about that many.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies and reports
# ------------------------------------------------------------------------------
global_connect
check_supplies

estimate_parasitics -placement
write_stage_reports 4_cts

write_db $::env(BUILD_DIR)/4_cts.odb
