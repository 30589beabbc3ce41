# ==============================================================================
# layout.tcl: placement and routing of a functional patch
# ==============================================================================

# Start cells stay where they are. Detailed placement legalizes the new cells
# only, so each is first put at the middle of the cells that it connects to.
proc place_patch {insts} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    foreach inst $insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[$neighbour getPlacementStatus] in {LOCKED FIRM PLACED}} {
                    set box [$neighbour getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {![llength $xs]} {
            error "patch: [$inst getName] connects to no placed cell"
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins were changed or moved lose their wires and are routed again
# from incremental global routes.
proc unique_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc drop_empty_nets {nets} {
    set kept {}
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            lappend kept $net
        }
    }
    return $kept
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc net_names {nets} {
    return [lmap net $nets {$net getName}]
}
