# ==============================================================================
# cts.tcl of the 1 GHz grade's top: the 850 MHz top's stage with a tree built
# for insertion delay rather than for timing
# ==============================================================================

read_db $::env(BUILD_DIR)/3_place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/timing.tcl
read_checked_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Skew is bounded, because the builder otherwise spends it on data paths, and
# sign-off holds port registers within 30 ps of the mean.
#
# Every port path's budget counts from the band's register mean, and the 5%
# derate on the divergent part of the tree costs each of them about a tenth of
# the insertion delay. The timing-driven tree of run K8 ended at 817 ps before
# the band's registers at SS. Built without timing and with each buffer loaded
# to its full rating, the tree has the fewest cells, and on the grade's
# placement the least insertion of the options tried (make
# grade-top-cts-trials, run record K9). Whole top builds without timing, with
# and without the full load (K9d, K9f), ended at +10.9 and +4.9 ps of setup in
# the flow's report.
clock_tree_least_insertion 25

# ------------------------------------------------------------------------------
# Slice balance
# ------------------------------------------------------------------------------
# Each slice's register mean, its pin's arrival plus its own tree from the
# view, must lie within 30 ps of the band's register mean at every corner. The
# estimates of the tree's wires run high, so the limit is checked only on
# extracted wires after routing.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    if {![balance_round $corners 15 25]} break
}
detailed_placement
estimate_parasitics -placement
foreach scene $corners {
    report_slice_offsets $scene $::env(SLICE_LIB_$scene)
}

# Port budgets count from the tree's register mean once it is built, so the
# constraints are read again.
read_checked_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_cts
report_clock_latency -include_internal_latency -digits 1
report_stage 4_cts

global_connect
check_supplies

write_db $::env(BUILD_DIR)/4_cts.odb
