# ==============================================================================
# flat_timing.tcl: top and slices timed as one netlist
# ==============================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# The slice is read as its netlist, never by its Liberty view.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design export_unit

set slices [lsort [lmap cell [get_cells -filter "ref_name == export_slice" *] {get_full_name $cell}]]
puts "figure slices [llength $slices]"

set routed [expr {$::env(TOP_SPEF) ne ""}]
if {$routed} {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read as after the tree.
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set side [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 5 -format end
report_checks -path_delay $side -digits 1
set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
if {$worst eq ""} {
    error "no timed path"
}
puts [format "figure slack %.1f %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]

# ------------------------------------------------------------------------------
# Grant loop
# ------------------------------------------------------------------------------
# The loop's registers are those the flow reports at every stage.
source flow/export_unit/timing.tcl
if {$corner eq "SS" && $mode eq "func"} {
    set loop_state [grant_loop_state]
    if {[llength $loop_state] == 0} {
        error "no grant-loop register"
    }
    report_grant_loop
    puts [format "figure loop %.1f %d" [grant_loop_slack] [llength $loop_state]]
}

# ------------------------------------------------------------------------------
# Register clock arrival by partition
# ------------------------------------------------------------------------------
# The arrival of each core_clk register's rising edge, midway between early and
# late, averaged over the band and over each slice. SRAM clock pins are left out.
proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set times {}
    foreach line [split $text "\n"] {
        if {[regexp {\(core_clk \^\)\s+r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
            lappend times $early $late
        }
    }
    if {[llength $times] != 2} {
        return ""
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

if {$mode eq "func"} {
    set sums {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
        set name [get_full_name $pin]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set group band
        foreach slice $slices {
            if {[string match "$slice/*" $name]} {
                set group $slice
            }
        }
        set arrival [rise_arrival $pin]
        if {$arrival eq ""} {
            error "no core_clk arrival at $name"
        }
        if {![dict exists $sums $group]} {
            dict set sums $group 0.0
            dict set counts $group 0
        }
        dict set sums $group [expr {[dict get $sums $group] + $arrival}]
        dict incr counts $group
    }
    dict for {group sum} $sums {
        puts [format "figure clock %s %.1f %d" $group [expr {$sum / [dict get $counts $group]}] [dict get $counts $group]]
    }
}
puts "figure done"
