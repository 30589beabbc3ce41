# ==============================================================================
# scan.tcl: top chains stitched by location, one per clock
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
# The port whose clock reaches a flop, through clock gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The one flop that a flop's output reaches, through inverters and buffers
# alone, or "" if it reaches anything else as well.
proc only_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
        }
        if {![regexp {^(INV|BUF)} $master]} {
            return ""
        }
        set net [[$next findITerm Y] getNet]
    }
    return ""
}

# The net that a port feeds inside the strip, past its port buffer.
proc inner_net {bterm buffer_group} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq $buffer_group} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Flops are taken in stripes of 4.32 um from south to north, turning at each
# end. A flop that feeds only another flop (the first stage of a synchronizer
# among them) is followed by that flop, so no chain ends on a first stage and
# each stage keeps a single load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round(4.32 * $dbu)}]
set buffer_group [$block findGroup port_buffers]
set port_buffer BUFx2_ASAP7_75t_R

set domains {}
set clock_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    dict lappend domains $clock $inst
    dict set clock_of $inst $clock
}

set successor {}
set followers {}
dict for {inst clock} $clock_of {
    set next [only_successor $inst]
    if {$next ne "" && [dict get $clock_of $next] eq $clock} {
        dict set successor $inst $next
        dict set followers $next 1
    }
}

foreach {chain clock} {16 core_clk 17 fab_clk} {
    if {![dict exists $domains $clock]} {
        error "scan: no flops on $clock"
    }

    set heads {}
    foreach inst [dict get $domains $clock] {
        if {[dict exists $followers $inst]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        lappend heads [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set heads [lsort -integer -index 1 $heads]
    set heads [lsort -integer -index 0 $heads]

    # The chain ends on a lone flop with a synchronous reset, so that scan_out
    # is known once reset has acted. Synthesis names those registers with an
    # SDFF suffix.
    for {set index [expr {[llength $heads] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $heads $index 2]
        if {[string match {*$_SDFF*} [$inst getName]] && ![dict exists $successor $inst]} break
    }
    if {$index < 0} {
        error "scan: $clock has no lone flop with a reset to end its chain on"
    }
    set heads [concat [lreplace $heads $index $index] [list [lindex $heads $index]]]

    set order {}
    foreach head $heads {
        set inst [lindex $head 2]
        while {1} {
            lappend order $inst
            if {![dict exists $successor $inst]} break
            set inst [dict get $successor $inst]
        }
    }
    if {[llength $order] != [llength [dict get $domains $clock]]} {
        error "scan: $clock chain holds [llength $order] of [llength [dict get $domains $clock]] flops"
    }

    # Scan input, past its port buffer
    set net [inner_net [$block findBTerm "scan_in\[$chain\]"] $buffer_group]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # Scan output, which the RTL ties low, through a new port buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_${chain}_buffer"]
    set outer [odb::dbNet_create $block "scan_out_${chain}_port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
    $port connect $outer
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {min([$pin_box xMin], [[$block getDieArea] xMax] - [[$buffer getMaster] getWidth])}] \
        [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $buffer_group addInst $buffer
    global_connect

    puts "scan: chain $chain on $clock holds [llength $order] flops"
}
