# ==============================================================================
# hold.tcl: hold buffers of port paths into the edge strips
# ==============================================================================

# Hold repair pads the paths between the slices' edge pins and the ports, but
# the strip fence keeps its buffers out, so they stood in the channels and their
# nets ran along the strips. Every hold buffer joined to a port buffer, directly
# or through other hold buffers, joins the strip group before legalization.
proc hold_buffers_to_strips {} {
    set block [ord::get_db_block]
    set group [$block findGroup port_buffers]
    set members {}
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }

    set count 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match hold* $name] || [dict exists $members $name]} continue
            set near 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[llength [$net getBTerms]]} {
                    set near 1
                }
                foreach other [$net getITerms] {
                    if {[dict exists $members [[$other getInst] getName]]} {
                        set near 1
                    }
                }
            }
            if {$near} {
                $group addInst $inst
                dict set members $name 1
                incr count
                set found 1
            }
        }
    }
    puts "hold_buffers_to_strips: $count hold buffers"
}
