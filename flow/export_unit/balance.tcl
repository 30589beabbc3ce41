# ==============================================================================
# balance.tcl: slice clock latency against the band
# ==============================================================================

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------
# Midway between the early and late rising arrival of core_clk at a pin, in ps.
proc clock_arrival {pin scene} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "balance: no rising core_clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# The slice's own tree, midway between the shortest and longest rising clock
# tree path of its timing view, at the clock slew on its pin. The tree builder
# reads the same arcs, but balances them only roughly against the band.
proc slice_tree_latency {liberty slew} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
    set values {}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $text -> template table]} {
            error "balance: no ${kind}_clock_tree_path in $liberty"
        }
        set table [split $table ,]
        if {$template eq "scalar"} {
            lappend values [lindex $table 0]
            continue
        }
        set index_pattern {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}
        if {![regexp [string map [list NAME $template] $index_pattern] $text -> index]} {
            error "balance: no template $template in $liberty"
        }
        lappend values [interpolate [split $index ,] $table $slew]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# The registers' mean inside the slice, written with its views at an ideal
# clock edge, carried to the slew on its pin by the view's tree paths.
proc slice_register_latency {scene slew} {
    set liberty $::env(SLICE_LIB_$scene)
    set channel [open $::env(SLICE_CLOCK_$scene)]
    set text [read $channel]
    close $channel
    if {![regexp {register_mean ([-0-9.]+)} $text -> mean]} {
        error "balance: no register_mean in $::env(SLICE_CLOCK_$scene)"
    }
    expr {$mean + [slice_tree_latency $liberty $slew] - [slice_tree_latency $liberty 0.0]}
}

proc interpolate {index table value} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $value > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $table $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($value - $x0) / double($x1 - $x0)}
}

# Register mean of each slice less that of the band, in ps, as a dict by slice.
proc slice_offsets {scene liberty} {
    set band [band_mean_arrival core_clk $scene]
    set offsets {}
    foreach inst [get_cells -filter "ref_name == export_slice" *] {
        set name [get_full_name $inst]
        set inside [slice_register_latency $scene [clock_slew $name/core_clk $scene]]
        dict set offsets $name [expr {[clock_arrival $name/core_clk $scene] + $inside - $band}]
    }
    return $offsets
}

proc clock_slew {pin scene} {
    tee -quiet -variable text [list report_checks -scene $scene -to $pin -path_delay min \
        -format full_clock_expanded -fields slew -digits 3 -unconstrained]
    set slew ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \^ (\S+) } $line -> value name] && $name eq $pin} {
            set slew $value
        }
    }
    if {$slew eq ""} {
        error "balance: no clock slew at $pin"
    }
    return $slew
}

proc report_slice_offsets {scene liberty} {
    puts [format "balance %s: band mean %.1f ps" $scene [band_mean_arrival core_clk $scene]]
    dict for {name offset} [slice_offsets $scene $liberty] {
        puts [format "balance %s: %-10s %+6.1f ps, own tree %.1f ps" $scene $name $offset \
                  [slice_register_latency $scene [clock_slew $name/core_clk $scene]]]
    }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# Walks the tree from a net and returns {slices registers} below it, and fills
# the array mixed with the nets whose loads lead to both. Clock gates are passed
# through like the tree's buffers and inverters.
proc clock_reach {net mixed_name} {
    upvar 1 $mixed_name mixed
    set reach {0 0}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        if {![$master isBlock]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [[$candidate getMTerm] getSigType] ne "GROUND"} {
                    set output [$candidate getNet]
                }
            }
        }
        if {[$master isBlock]} {
            set below {1 0}
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set below {0 1}
        } elseif {$output ne "" && $output ne "NULL"} {
            set below [clock_reach $output mixed]
        } else {
            set below {0 0}
        }
        lappend loads [list $iterm {*}$below]
        set reach [list [expr {[lindex $reach 0] + [lindex $below 0]}] [expr {[lindex $reach 1] + [lindex $below 1]}]]
    }
    if {[lindex $reach 0] && [lindex $reach 1]} {
        set mixed([$net getName]) $loads
    }
    return $reach
}

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------
# A delay buffer copies the driver of the net that it splits, so that it takes
# the same load.
proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getMaster]
        }
    }
    return NULL
}

proc delay_buffer {net} {
    set master [driver_master $net]
    if {$master eq "NULL" || ![regexp {^BUF} [$master getName]]} {
        return BUFx12f_ASAP7_75t_R
    }
    return [$master getName]
}

# One buffer in front of every branch that leads to band registers alone, where
# it leaves a net that also feeds slices. Returns the number inserted.
proc delay_band {} {
    set block [ord::get_db_block]
    array set mixed {}
    clock_reach [[$block findBTerm core_clk] getNet] mixed
    set count 0
    foreach name [array names mixed] {
        set pins {}
        foreach load $mixed($name) {
            lassign $load iterm slices registers
            if {$slices == 0 && $registers > 0} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $pins]} {
            set net [[ord::get_db_block] findNet $name]
            insert_buffer -buffer_cell [delay_buffer $net] -net $name -load_pins $pins \
                -buffer_name band_clock_delay -net_name band_clock_delay
            incr count
        }
    }
    return $count
}

proc delay_slice {slice} {
    set pin [[[ord::get_db_block] findInst $slice] findITerm core_clk]
    insert_buffer -buffer_cell [delay_buffer [$pin getNet]] -load_pins [get_pins $slice/core_clk] \
        -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Offsets midway between the corners, by slice. A delay buffer moves FF by
# about half as much as SS, and far slices hang on long wires that do not
# scale with the corner, so the middle is what the buffers can even out.
proc middle_offsets {scenes} {
    set sums {}
    foreach scene $scenes {
        dict for {name offset} [slice_offsets $scene $::env(SLICE_LIB_$scene)] {
            set sum [expr {[dict exists $sums $name] ? [dict get $sums $name] : 0.0}]
            dict set sums $name [expr {$sum + $offset / [llength $scenes]}]
        }
    }
    return $sums
}

# One round of delay cells on the parasitics at hand. The band is delayed while
# a slice is more than late ps behind it, then each slice that is more than
# early ps ahead gets a buffer at its clock pin. A buffer moves a slice by about
# 30 ps, so late must exceed 30 less early, or the rounds could swing. Returns
# the number of cells inserted.
proc balance_round {scenes early late} {
    set offsets [middle_offsets $scenes]
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    if {$latest > $late} {
        set count [delay_band]
        puts [format "balance: a slice %.1f ps late, %d band delay buffers" $latest $count]
        return $count
    }
    set delayed {}
    dict for {name offset} $offsets {
        if {$offset < -$early} {
            delay_slice $name
            lappend delayed [format "%s %+.1f" $name $offset]
        }
    }
    if {[llength $delayed]} {
        puts "balance: delay buffers at [join $delayed {, }] ps"
    }
    return [llength $delayed]
}

# A far slice hangs on long wires that do not scale with the corner, so an even
# middle can still leave it past the limit at SS alone. A slice more than guard
# ps from the band at any corner gets one more delay buffer where that lowers
# its worst offset, taking a buffer as 30 ps at SS and 15 ps at FF. Returns the
# number of cells inserted.
proc balance_corners {scenes guard} {
    set shift [dict create SS 30.0 FF 15.0]
    set worst {}
    set moved {}
    foreach scene $scenes {
        dict for {name offset} [slice_offsets $scene $::env(SLICE_LIB_$scene)] {
            set now [expr {[dict exists $worst $name] ? [dict get $worst $name] : 0.0}]
            set after [expr {[dict exists $moved $name] ? [dict get $moved $name] : 0.0}]
            dict set worst $name [expr {max($now, abs($offset))}]
            dict set moved $name [expr {max($after, abs($offset + [dict get $shift $scene]))}]
        }
    }
    set delayed {}
    dict for {name offset} $worst {
        if {$offset > $guard && [dict get $moved $name] < $offset} {
            delay_slice $name
            lappend delayed [format "%s %.1f to %.1f" $name $offset [dict get $moved $name]]
        }
    }
    if {[llength $delayed]} {
        puts "balance by corner: delay buffers at [join $delayed {, }] ps"
    }
    return [llength $delayed]
}

proc check_slice_offsets {scenes limit} {
    set worst {}
    foreach scene $scenes {
        report_slice_offsets $scene $::env(SLICE_LIB_$scene)
        dict for {name offset} [slice_offsets $scene $::env(SLICE_LIB_$scene)] {
            if {abs($offset) > $limit && $worst eq ""} {
                set worst [format "%s registers %+.1f ps from the band's at %s" $name $offset $scene]
            }
        }
    }
    if {$worst ne ""} {
        error "balance: $worst"
    }
}
