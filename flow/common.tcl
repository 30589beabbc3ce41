# ==============================================================================
# common.tcl: procedures shared by the slice and top flows
# ==============================================================================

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
proc stitch_scan_chains {in_port out_port chains stripe} {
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
        set port [$block findBTerm "$out_port\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
        puts "stitch_scan_chains: chain $chain has [llength $ordered] flops"
    }
}
