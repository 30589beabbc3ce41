# ==============================================================================
# port_paths.tcl: port slack of the top, flat or by its view
# ==============================================================================

set corner $::env(CORNER)
set level  $::env(LEVEL)
set side   [expr {$corner eq "SS" ? "max" : "min"}]
set groups {se pa pd ahb}

if {$level ni {flat view}} {
    error "port paths: LEVEL is $level, not flat or view"
}

source flow/common.tcl

foreach lib $::env(LIB_$corner) {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Flat: both levels' netlists and parasitics
# ------------------------------------------------------------------------------
# The levels are read as the flat timing check reads them, with each slice's
# parasitics under its instance.
if {$level eq "flat"} {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design export_unit

    set slices [get_cells -filter "ref_name == export_slice" *]
    if {[llength $slices] != 8} {
        error "port paths: [llength $slices] slices in $::env(TOP_NETLIST)"
    }
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
}

# ------------------------------------------------------------------------------
# View: the top's Liberty under a shell with the top's ports
# ------------------------------------------------------------------------------
if {$level eq "view"} {
    read_liberty $::env(TOP_LIB)
    if {[llength [get_lib_cells -quiet */export_unit]] != 1} {
        error "port paths: $::env(TOP_LIB) holds no export_unit cell"
    }

    set ports {}
    set channel [open $::env(TOP_NETLIST)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $channel
    if {![llength $ports]} {
        error "port paths: no port declarations in $::env(TOP_NETLIST)"
    }

    set shell $::env(WORK_DIR)/export_unit_shell.v
    set channel [open $shell w]
    puts $channel "module export_unit_shell ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  export_unit u_unit ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $shell
    link_design export_unit_shell
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The clocks are ideal while the constraints are read, so port delays count
# from the clock port's edge on both sides. The view holds no registers for a
# mean clock arrival to be taken from.
#
# Both sides read the same constraints, derates included. The view's checks
# already carry the derates and its clock-to-output arcs do not, and the
# -cell_delay derates reach only the arcs.
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack of every port of the four interfaces
# ------------------------------------------------------------------------------
set figures {}
foreach group $groups {
    foreach direction {input output} {
        foreach port [get_ports -quiet -filter "direction == $direction" ${group}_*] {
            set slack [get_property $port slack_$side]
            if {abs($slack) < 1e20} {
                dict set figures [get_full_name $port] [list $group $direction $slack]
            }
        }
    }
}
if {![dict size $figures]} {
    error "port paths: no timed port"
}

if {$level eq "flat"} {
    set channel [open $::env(FIGURES_FILE) w]
    dict for {port figure} $figures {
        puts $channel "$port $figure"
    }
    close $channel
    puts "port paths: [dict size $figures] ports timed flat at $corner"
    exit
}

# ------------------------------------------------------------------------------
# View against flat
# ------------------------------------------------------------------------------
# The rows are the worst port of each interface and direction in flat timing,
# and the largest difference over all of its ports. A positive difference is
# slack that the view shows and flat timing does not.
set flat {}
set channel [open $::env(FIGURES_FILE)]
while {[gets $channel line] >= 0} {
    lassign $line port group direction slack
    dict set flat $port [list $group $direction $slack]
}
close $channel

set missing [lmap port [dict keys $flat] {
    if {[dict exists $figures $port]} continue
    set port
}]
if {[llength $missing]} {
    error "port paths: [llength $missing] ports timed flat but not by the view, first: [lindex $missing 0]"
}

set check [expr {$side eq "max" ? "setup" : "hold"}]
set rows {}
foreach group $groups {
    foreach direction {input output} {
        set worst ""
        set largest ""
        set count 0
        dict for {port figure} $flat {
            lassign $figure port_group port_direction flat_slack
            if {$port_group ne $group || $port_direction ne $direction} continue
            set view_slack [lindex [dict get $figures $port] 2]
            set difference [expr {$view_slack - $flat_slack}]
            incr count
            if {$worst eq "" || $flat_slack < [lindex $worst 2]} {
                set worst [list $port $view_slack $flat_slack $difference]
            }
            if {$largest eq "" || abs($difference) > abs([lindex $largest 3])} {
                set largest [list $port $view_slack $flat_slack $difference]
            }
        }
        if {!$count} continue
        lappend rows [list "$check $corner" $direction worst {*}$worst $count]
        lappend rows [list "$check $corner" $direction largest {*}$largest $count]
    }
}

set channel [open $::env(TABLE_FILE) w]
puts $channel [format "%-9s %-6s %-7s %-28s %9s %9s %9s %6s" check dir row port view flat diff ports]
foreach row $rows {
    lassign $row check direction kind port view_slack flat_slack difference count
    puts $channel [format "%-9s %-6s %-7s %-28s %9.1f %9.1f %+9.1f %6d" \
                       $check $direction $kind $port $view_slack $flat_slack $difference $count]
}
close $channel
puts "port paths: [dict size $flat] ports compared at $corner, $::env(TABLE_FILE)"
