# ==============================================================================
# layout.tcl: placement and routing of a functional patch
# ==============================================================================

# Start cells stay where they are. Detailed placement legalizes the new cells
# only. Each new cell is first put at the middle of the cells that its output
# drives, working back from the start's pins, because a patch cell that sat
# between its inputs' drivers could leave a long wire to a register that the
# start had placed beside its late inputs.
proc place_patch {insts} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    set waiting $insts
    while {[llength $waiting]} {
        set later {}
        foreach inst $waiting {
            set points [patch_load_points $inst]
            if {[lindex $points 0] eq "wait"} {
                lappend later $inst
                continue
            }
            patch_set_location $inst $points
        }
        # A loop among new cells: the rest go by all their neighbours.
        if {[llength $later] == [llength $waiting]} {
            foreach inst $later {
                patch_set_location $inst [patch_neighbour_points $inst]
            }
            set later {}
        }
        set waiting $later
    }

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc patch_placed {inst} {
    expr {[$inst getPlacementStatus] in {LOCKED FIRM PLACED FIXED}}
}

proc patch_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads of the output, or "wait" while one of them is an unplaced new cell
proc patch_load_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            set load [$other getInst]
            if {![patch_placed $load]} {
                return {wait}
            }
            lappend points [patch_center $load]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

proc patch_neighbour_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [patch_placed $neighbour]} {
                lappend points [patch_center $neighbour]
            }
        }
    }
    return $points
}

proc patch_set_location {inst points} {
    if {![llength $points]} {
        set points [patch_neighbour_points $inst]
    }
    if {![llength $points]} {
        error "patch: [$inst getName] connects to no placed cell"
    }
    set x [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A patch cell is placed among its neighbours, so a net between two of them
# can run across the block from a small driver. The start's cells keep their
# masters and places and its nets their drivers: only the patch's own cells
# are sized and only nets with a patch pin are buffered. Returns the patch's
# cells with the buffers added.
proc repair_patch {insts} {
    set block [ord::get_db_block]
    set patch [dict create]
    foreach inst $insts {
        dict set patch [$inst getName] 1
    }

    set kept_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $patch [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend kept_insts $inst
        }
    }
    set kept_nets {}
    foreach net [$block getNets] {
        set touched 0
        foreach iterm [$net getITerms] {
            if {[dict exists $patch [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {!$touched} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }

    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin 10

    foreach inst $kept_insts {
        $inst setDoNotTouch 0
    }
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }

    # New buffers are legalized among the locked start cells.
    set kept [dict create]
    foreach inst $kept_insts {
        dict set kept [$inst getName] 1
    }
    set repaired {}
    foreach inst [$block getInsts] {
        if {![dict exists $kept [$inst getName]]} {
            lappend repaired $inst
        }
    }
    foreach inst $kept_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $kept_insts {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "repair_patch: [llength $insts] patch cells, [expr {[llength $repaired] - [llength $insts]}] buffers added"
    return $repaired
}

proc patch_net_names {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend names [$net getName]
            }
        }
    }
    return $names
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
