# ==============================================================================
# scan_leaves.tcl: scan chains stitched again by clock leaf after the tree
# ==============================================================================
# Chains stitched by location before the tree join neighbours that the tree
# may clock up to its skew apart, and such a scan input then needs a hold
# buffer: 2,001 of them in the 850 MHz slice. Once the tree is built, each
# chain's inner flops are ordered leaf by leaf, so that nearly every link joins
# two flops on one leaf net. The first and last flop of each chain and their
# port connections stay as stitched, and so does the split of flops between
# chains (by x, as before).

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

proc restitch_by_leaf {in_port out_port chains stripe} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {round($stripe * $dbu)}]

    # Ends of each chain, which keep their places
    set ends {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [scan_chain_first $block "$in_port\[$chain\]"]
        set last [scan_chain_last $block "$out_port\[$chain\]"]
        lassign [$first getLocation] x0
        lassign [$last getLocation] x1
        lappend ends [list [expr {($x0 + $x1) / 2}] $first $last]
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
        lassign [lindex $ends $chain] -> first last
        set share [lrange $inner [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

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
        puts "restitch_by_leaf: chain $chain has [llength $order] flops on [llength $ordered_leaves] leaves"
    }

    # Buffers and inverters left without a load by the old links go.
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
    puts "restitch_by_leaf: $linked links, [expr {$leaves_total}] leaves, $removed buffers and inverters without a load removed"
}
