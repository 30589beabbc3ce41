# ==============================================================================
# scan_leaves.tcl: scan chains stitched again by clock leaf after the tree
# ==============================================================================
# Chains stitched by location before the tree join neighbours that the tree
# may clock up to its skew apart, and such a scan input then needs a hold
# buffer: 2,001 of them in the 850 MHz slice. Once the tree is built, each
# chain's inner flops are ordered leaf by leaf, so that nearly every link joins
# two flops on one leaf net. The first flop of each chain and its port
# connection stay as stitched, and so does the split of flops between chains
# (by x, as before). Each chain then ends on the flop with a synchronous reset
# nearest its scan output pin, which drives the pin through a buffer of its
# own. A chain that ended far from its pin, behind the functional buffer tree
# of a write buffer's read pointer, took 100 ps more than the top's half
# period scan budget leaves.

# The flop whose scan input the port reaches through single-load buffers
proc scan_chain_first {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} {
            error "scan_leaves: $port_name reaches [llength $loads] loads on [$net getName]"
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# The flop whose output reaches the port through buffers and inverters
proc scan_chain_last {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            error "scan_leaves: no driver of [$net getName] behind $port_name"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB[1-4]xp67)} $master]} {
            error "scan_leaves: $port_name is driven through $master"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Serpentine order by location in stripes of stripe um, north to south
proc serpentine_key {x y height} {
    set band [expr {-($y / $height)}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

proc restitch_by_leaf {in_port out_port chains stripe buffer} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {round($stripe * $dbu)}]

    # Ends of each chain as stitched
    set ends {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [scan_chain_first $block "$in_port\[$chain\]"]
        set last [scan_chain_last $block "$out_port\[$chain\]"]
        lassign [$first getLocation] x0
        lassign [$last getLocation] x1
        lappend ends [list [expr {($x0 + $x1) / 2}] $first $last "$out_port\[$chain\]"]
    }
    set ends [lsort -integer -index 0 $ends]
    set fixed [concat {*}[lmap end $ends { lrange $end 1 2 }]]

    # Inner flops split by x into equal shares, west first
    set inner {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $fixed} continue
        lassign [$inst getLocation] x y
        lappend inner [list $x $y $inst]
    }
    set inner [lsort -integer -index 0 $inner]
    set total [llength $inner]
    set linked 0
    set leaves_total 0

    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [lindex $ends $chain] -> first last port_name
        set share [lrange $inner [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

        # Last flop, nearest the scan output pin
        set port [$block findBTerm $port_name]
        set box [$port getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$last getLocation] x y
        set share [concat $share [list [list $x $y $last]]]
        set best ""
        foreach flop $share {
            lassign $flop x y inst
            if {![string match {*$_SDFF*} [$inst getName]]} continue
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        set last $best
        set share [lsearch -all -inline -not -exact -index 2 $share $last]

        # Group by the net on the clock pin, each leaf at the mean of its flops
        set leaves [dict create]
        foreach flop $share {
            lassign $flop x y inst
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $flop
        }
        set ordered_leaves {}
        dict for {leaf flops} $leaves {
            set sx 0; set sy 0
            foreach flop $flops { incr sx [lindex $flop 0]; incr sy [lindex $flop 1] }
            set n [llength $flops]
            set key [serpentine_key [expr {$sx / $n}] [expr {$sy / $n}] $height]
            set keyed [lmap flop $flops { concat [serpentine_key {*}[lrange $flop 0 1] $height] [lindex $flop 2] }]
            set keyed [lsort -integer -index 1 $keyed]
            set keyed [lsort -integer -index 0 $keyed]
            lappend ordered_leaves [concat $key [list [lmap item $keyed { lindex $item 2 }]]]
        }
        set ordered_leaves [lsort -integer -index 1 $ordered_leaves]
        set ordered_leaves [lsort -integer -index 0 $ordered_leaves]
        incr leaves_total [llength $ordered_leaves]

        set order [list $first]
        foreach leaf $ordered_leaves {
            lappend order {*}[lindex $leaf 2]
        }
        lappend order $last

        # Each scan input after the first joins the net on the previous QN pin.
        for {set index 1} {$index < [llength $order]} {incr index} {
            set previous [lindex $order [expr {$index - 1}]]
            set inst [lindex $order $index]
            set net [[$previous findITerm QN] getNet]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            incr linked
        }
        # Scan output through a buffer of its own
        $port disconnect
        set net [odb::dbNet_create $block "${out_port}_${chain}_buffered"]
        $port connect $net
        set buffer [odb::dbInst_create $block $buffer_master "${out_port}_${chain}_buffer"]
        [$buffer findITerm A] connect [[$last findITerm QN] getNet]
        [$buffer findITerm Y] connect $net
        lassign [$last getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts "restitch_by_leaf: chain $chain has [llength $order] flops on [llength $ordered_leaves] leaves,\
            [$last getName] last, [expr {$best_distance / $dbu}] um from $port_name"
    }

    # Buffers and inverters left without a load by the old links go.
    set removed [remove_unloaded_buffers $block]
    puts "restitch_by_leaf: $linked links, [expr {$leaves_total}] leaves, $removed buffers and inverters without a load removed"
}

proc remove_unloaded_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)x} $master] || [$inst isFixed]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
            odb::dbInst_destroy $inst
            if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
                odb::dbNet_destroy $out
            }
            incr removed
            set again 1
        }
    }
    return $removed
}
