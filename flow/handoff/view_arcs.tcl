# ==============================================================================
# view_arcs.tcl: slice input margins from the view's own session
# ==============================================================================

read_db $::env(BUILD_DIR)/6_final.odb
source $::env(FLOW_DIR)/setup.tcl
read_spef $::env(BUILD_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The timing model leaves uncertainty out of its arcs, so the session does too.
set_clock_uncertainty -setup 0 [get_clocks core_clk]
set_clock_uncertainty -hold 0 [get_clocks core_clk]
set period [get_property [get_clocks core_clk] period]

# Margins in the model's terms
# setup: data + setup - capture latency; hold: capture latency + hold - data
set channel [open $::env(MARGINS_FILE) w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
        continue
    }
    foreach edge {rise fall} {
        foreach delay {max min} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $delay]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            if {$slack > 1e20} {
                continue
            }
            set input [get_property [lindex [get_property $end points] 0] arrival]
            if {$delay eq "max"} {
                set margin [expr {$period - $input - $slack}]
            } else {
                set margin [expr {$input - $slack}]
            }
            puts $channel [format "%s %s %s %.3f %s" $name $edge $delay $margin \
                               [get_full_name [get_property $end endpoint]]]
        }
    }
}
close $channel
