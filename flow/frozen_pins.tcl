# ==============================================================================
# frozen_pins.tcl: pins placed from a committed pin-order file
# ==============================================================================
# Pins were frozen with A0's netlist. The pin-order files, written from A0's
# final DEF by flow/handoff/pin_order.py, give each signal pin's edge, layer
# and centre, and every later build of A0, B0 or the 1 GHz grade places its
# pins from them. A pin on M4 is 0.084 by 0.024 um and one on M5 0.024 by
# 0.084 um, as place_pins made A0's.
proc place_pins_from_file {file} {
    set block [ord::get_db_block]
    set channel [open $file]
    set placed {}
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} continue
        lassign [split $line ,] edge index name layer x y
        switch $layer {
            M4 { set size {0.084 0.024} }
            M5 { set size {0.024 0.084} }
            default { error "place_pins_from_file: $name on $layer" }
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "place_pins_from_file: $name of $file is not a port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        dict set placed $name 1
    }
    close $channel
    set missing {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "place_pins_from_file: [llength $missing] ports not in $file, first [lindex $missing 0]"
    }
    puts "place_pins_from_file: [dict size $placed] pins from $file"
}
