# ==============================================================================
# common.tcl: procedures shared by the slice and top flows
# ==============================================================================

# Procs behind the place-and-route tool's own options
source tools/layout_procs.tcl

# ------------------------------------------------------------------------------
# Taps in every row segment
# ------------------------------------------------------------------------------
# The stock tap placement leaves rows under 14 um beside macros without taps,
# so every segment gets one at each end and more at most pitch um apart.
proc place_row_taps {master_name pitch} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [$block getDbUnitsPerMicron]
    set tap_width [$master getWidth]
    set step [expr {round($pitch * $dbu)}]
    set count 0

    foreach row [$block getRows] {
        set site_width [[$row getSite] getWidth]
        set box [$row getBBox]
        set left [$box xMin]
        set right [expr {[$box xMax] - $tap_width}]
        if {$right < $left} continue

        set places [list $left]
        for {set x [expr {$left + $step}]} {$x < $right} {incr x $step} {
            lappend places [expr {$left + (($x - $left) / $site_width) * $site_width}]
        }
        set last [expr {$left + (($right - $left) / $site_width) * $site_width}]
        if {$last - [lindex $places end] >= $tap_width} {
            lappend places $last
        }

        foreach x $places {
            set tap [odb::dbInst_create $block $master "TAP_[incr count]"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$box yMin]
            $tap setPlacementStatus LOCKED
        }
    }
    puts "place_row_taps: $count taps"
    return $count
}

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------
# Each DFFHQNxN becomes the SDFHxN of the same Vt. Both have QN alone, so the
# function is kept and every chain inverts at each flop.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port [$block findBTerm $enable_port]
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        $port connect $enable
    }
    set count 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "swap_scan_flops: no scan twin for $master_name"
        }

        # The scan flop has two more pins, so the flop is made anew under its name.
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    puts "swap_scan_flops: $count flops"
    return $count
}

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------
# The scan flops are split into equal chains by x, west first, and each chain
# runs in rows of stripe um from north to south, turning at each end.
proc stitch_scan_chains {in_port out_port chains stripe buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {round($stripe * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $chains} {
        error "stitch_scan_chains: $total flops for $chains chains"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]

        set ordered {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop x y inst
            set band [expr {-($y / $height)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend ordered [list $band $key $inst]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]

        # The chain ends on a flop with a synchronous reset, so that scan_out
        # is known once reset has acted. Synthesis names those registers with
        # an SDFF suffix. With a buffer given, it is the one nearest the scan
        # output pin, which then has a buffer of its own, because the top
        # gives the slice's scan outputs half a period. Otherwise it is the
        # last in the chain's order.
        set output [$block findBTerm "$out_port\[$chain\]"]
        set insts [lmap flop $ordered { lindex $flop 2 }]
        if {$buffer ne ""} {
            set last [nearest_reset_flop $insts $output]
        } else {
            set resets [lmap inst $insts { if {[string match {*$_SDFF*} [$inst getName]]} { set inst } else continue }]
            if {![llength $resets]} {
                error "stitch_scan_chains: chain $chain has no flop with a reset to end on"
            }
            set last [lindex $resets end]
        }
        set index [lsearch -exact -index 2 $ordered $last]
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

        # Scan input
        set port [$block findBTerm "$in_port\[$chain\]"]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$in_port\[$chain\]"]
            $port connect $net
        }

        foreach flop $ordered {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # Scan output, which the RTL ties low until now
        set tied [$output getNet]
        if {$buffer ne ""} {
            buffer_scan_output $output $last $buffer
        } else {
            $output disconnect
            $output connect $net
        }
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
        puts "stitch_scan_chains: chain $chain has [llength $ordered] flops, [$last getName] last"
    }
}

# The flop with a synchronous reset nearest a port's pin
proc nearest_reset_flop {insts port} {
    set box [$port getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $insts {
        if {![string match {*$_SDFF*} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "nearest_reset_flop: no flop with a reset for [$port getName]"
    }
    return $best
}

# A scan output driven through a buffer of its own from its last flop, so that
# repair does not hang the port on the flop's functional buffer tree
proc buffer_scan_output {port flop master} {
    set block [ord::get_db_block]
    set index [regsub -all {[^0-9]} [$port getName] ""]
    $port disconnect
    set net [odb::dbNet_create $block "scan_output_$index"]
    $port connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_output_buffer_$index"]
    [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
    [$buffer findITerm Y] connect $net
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------------------
# read_sdc and check_setup only warn, so their output is read back and the
# stage stops on a query that finds nothing or an unconstrained endpoint.
proc read_checked_sdc {file} {
    tee -variable output [list read_sdc $file]
    set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing).*$} $output]
    if {[llength $misses]} {
        error "constraints: [llength $misses] queries in $file match nothing, first: [lindex $misses 0]"
    }
}

# Scan inputs are open until the chains are stitched, so this comes after.
proc check_endpoints {file} {
    tee -variable output {check_setup -unconstrained_endpoints -verbose}
    # An asynchronous input is bounded by set_max_delay and has no clocked
    # check, so check_setup lists its endpoint. One with a bounded path counts
    # as constrained.
    set open {}
    foreach line [split $output "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} {
            set endpoint [get_ports $name]
        }
        set bounded 0
        foreach path [find_timing_paths -to $endpoint -path_delay max] {
            if {[get_property $path slack] < 1e30} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "constraints: [llength $open] unconstrained endpoints under $file, first: [lindex $open 0]"
    }
}

# ------------------------------------------------------------------------------
# Macro checks
# ------------------------------------------------------------------------------
# Every macro must be placed inside the core, clear of the others, with each
# signal pin centered on a track of its layer.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set inst } else continue
    }]

    foreach inst $macros {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macros: $name is not placed"
        }

        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name is outside the core"
        }

        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps [$other getName]"
            }
        }

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set mpins [$mterm getMPins]
            if {[$mterm getSigType] in {POWER GROUND} || ![llength $mpins]} continue
            set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
            set grid [$block findTrackGrid $layer]
            set pin_box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set patterns [lmap index [lsearch -all [lrepeat [$grid getNumGridPatternsY] 0] 0] {
                    $grid getGridPatternY $index
                }]
            } else {
                set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set patterns [lmap index [lsearch -all [lrepeat [$grid getNumGridPatternsX] 0] 0] {
                    $grid getGridPatternX $index
                }]
            }
            set on_track 0
            foreach pattern $patterns {
                lassign $pattern origin lines step
                if {($center - $origin) % $step == 0} {
                    set on_track 1
                }
            }
            if {!$on_track} {
                error "macros: pin $name/[$mterm getName] is off the [$layer getName] tracks"
            }
        }
    }
    puts "check_macros: [llength $macros] macros legal"
}

# ------------------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------------------
# Run after global_connect. Every power pin must be on VDD and every ground pin
# on VSS.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER   { set supply VDD }
                GROUND  { set supply VSS }
                default { continue }
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $supply} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins off VDD and VSS, first: [lindex $open 0]"
    }
    puts "check_supplies: every supply pin connected"
}

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------
# Each pin gets a copy of the nearest leaf buffer of the register tree, fed
# from the same net and placed beside the pin, so that the macro is clocked
# at the registers' latency. Leaves behind a clock gate are passed by, because
# they stop while the gate is closed.
proc ungated_clock_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc clock_macros_from_leaves {iterms} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach net [$block getNets] {
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$driver eq "" || !$sinks || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {![ungated_clock_net $net]} continue
        lappend leaves [list $driver {*}[$driver getLocation]]
    }
    if {![llength $leaves]} {
        error "clock_macros_from_leaves: no ungated leaf buffers"
    }

    set count 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf driver leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }

        # The copy stands 2 um outside the macro's pin edge, and detailed
        # placement moves it to a legal site.
        set macro_box [[$iterm getInst] getBBox]
        set step [expr {2 * $dbu}]
        if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
            set buffer_x [expr {[$macro_box xMin] - $step - [[$best getMaster] getWidth]}]
        } else {
            set buffer_x [expr {[$macro_box xMax] + $step}]
        }

        incr count
        set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
        set net [odb::dbNet_create $block clknet_macro_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        puts [format "clock_macros_from_leaves: %s from a copy of %s, %.1f um away" [[$iterm getInst] getName] \
                  [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
# Setup at SS and hold at FF where both corners are loaded, else at the one
# loaded. Cell counts leave out taps, fill and macros.
proc write_stage_reports {stage} {
    set corners [lmap scene [sta::scenes] { $scene name }]
    set slow [lindex $corners 0]
    set fast [lindex $corners end]
    set report $::env(BUILD_DIR)/reports/${stage}_timing.rpt
    file mkdir [file dirname $report]

    report_checks_at $slow -path_delay max -group_path_count 10 -format end > $report
    report_checks_at $slow -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_checks_at $fast -path_delay min -group_path_count 10 -format end >> $report
    report_checks_at $fast -path_delay min -fields {slew cap fanout} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    lassign [slack_at -max $slow] wns tns
    puts "$stage setup $slow: wns [format %.1f $wns] tns [format %.1f $tns]"
    lassign [slack_at -min $fast] wns tns
    puts "$stage hold $fast: wns [format %.1f $wns] tns [format %.1f $tns]"
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area

    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
        dict incr counts $flavor
    }
    puts "$stage cells: [tcl::mathop::+ {*}[dict values $counts]], by flavor $counts"
}
