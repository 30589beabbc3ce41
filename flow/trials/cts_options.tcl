# ==============================================================================
# cts_options.tcl: a clock tree of the top built on its committed placement
# as the trial named in CTS_TRIAL, for the trials of run record K9
# ==============================================================================
# Nothing is written: the trial prints the tree's size and the arrival of
# core_clk at the band's registers at each corner, before the slice balance.

read_db $::env(BUILD_DIR)/3_place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/timing.tcl
read_checked_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

clock_tree_trial $::env(CTS_TRIAL)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}

# The band's registers: every core_clk register pin of the top's own cells
set pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
    }
}
puts [format "trial: %d cells added, %d band register clock pins" $added [llength $pins]]
foreach scene $corners {
    set lowest 1e9
    set highest -1e9
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        set lowest [expr {min($lowest, $arrival)}]
        set highest [expr {max($highest, $arrival)}]
    }
    puts [format "trial %s: band mean %.1f ps, band registers %.1f to %.1f ps" \
        $scene [band_mean_arrival core_clk $scene] $lowest $highest]
}
