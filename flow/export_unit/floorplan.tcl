# ==============================================================================
# floorplan.tcl: die, slice column, band, pins and port buffers
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design export_unit
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Column and band sizes
# ------------------------------------------------------------------------------
# The die is the slice column with a port-buffer strip on either side. Widths
# are multiples of 0.432 um (sites and M5 tracks) and heights of 2.16 um (row
# pairs and M4 tracks), so R0 slices keep their pins on the top's tracks. The
# band between slices 3 and 4 holds the top's own logic at TOP_BAND_UTILIZATION
# percent after TOP_GROWTH percent of growth from scan, repair and the tree.
proc round_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}

set slice_master [[ord::get_db] findMaster export_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set slices {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
        regexp {([0-9]+)$} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
set half [expr {[llength $slices] / 2}]
if {[llength $slices] != 2 * $half || $half == 0} {
    error "floorplan: [llength $slices] slices, an even number expected"
}

set strip   [round_up $::env(TOP_STRIP) 0.432]
set channel [round_up $::env(TOP_CHANNEL) 2.16]
if {$channel > 12.0} {
    error [format "floorplan: channel of %.3f um is over the 12 um limit" $channel]
}
set die_width [expr {2 * $strip + $slice_width}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[string trim $::env(TOP_BAND)] ne ""} {
    set band [round_up $::env(TOP_BAND) 2.16]
} else {
    set growth [expr {1.0 + $::env(TOP_GROWTH) / 100.0}]
    set band_area [expr {$cell_area * $growth * 100.0 / $::env(TOP_BAND_UTILIZATION)}]
    set band [round_up [expr {$band_area / $die_width}] 2.16]
}

set band_bottom [expr {$half * $slice_height + ($half - 1) * $channel}]
set band_top    [expr {$band_bottom + $band}]
set die_height  [expr {$band_top + $half * $slice_height + ($half - 1) * $channel}]

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
puts [format "floorplan: strip %.3f um, channel %.3f um, band %.3f um at %.3f um" $strip $channel $band $band_bottom]
puts [format "floorplan: own cells %.1f um2 before scan and port buffers" $cell_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Slices below the band are placed R0 and those above it MX, so every seq_ edge
# faces the band. The placer's snap puts the mirrored pins on track too.
foreach entry $slices {
    lassign $entry index inst
    if {$index < $half} {
        set y [expr {$index * ($slice_height + $channel)}]
        set orientation R0
    } else {
        set y [expr {$band_top + ($index - $half) * ($slice_height + $channel)}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $strip $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# The channels between slices are kept for repeaters. Soft blockages keep the
# placer's logic in the band, and repair may still put buffers under them.
set strip_dbu [expr {round($strip * $dbu)}]
for {set index 0} {$index < [llength $slices] - 1} {incr index} {
    if {$index == $half - 1} continue
    set lower [[lindex $slices $index 1] getBBox]
    set upper [[lindex $slices [expr {$index + 1}] 1] getBBox]
    set blockage [odb::dbBlockage_create $block $strip_dbu [$lower yMax] \
                      [expr {round($die_width * $dbu) - $strip_dbu}] [$upper yMin]]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Rows, taps and port buffers
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/taps.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops scan_en

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# A port that meets one slice pin on a side edge of that slice takes the pin's
# height on the die edge beside it, so its wire runs straight through the
# strip. The rest go to the die edge at the band (pd_ east, others west), or
# beside their slice when they meet one on another edge.
set placed 0
set aside {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    set targets {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $slice_master} {
            lappend targets $iterm
        }
    }
    if {[llength $targets] != 1} {
        dict lappend aside band $name
        continue
    }

    set iterm [lindex $targets 0]
    set slice_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {[$pin_box xMin] == [$slice_box xMin]} {
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        incr placed
    } elseif {[$pin_box xMax] == [$slice_box xMax]} {
        place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
        incr placed
    } else {
        dict lappend aside [[$iterm getInst] getName] $name
    }
}
puts "floorplan: $placed pins beside their slice pins"

dict for {owner names} $aside {
    if {$owner eq "band"} {
        set east [lsearch -all -inline -glob $names pd_*]
        set west [lsearch -all -inline -glob -not $names pd_*]
        set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
        if {[llength $east]} {
            set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
        }
    } else {
        set box [[$block findInst $owner] getBBox]
        set_io_pin_constraint -pin_names $names \
            -region left:[expr {[$box yMin] / double($dbu)}]-[expr {[$box yMax] / double($dbu)}]
    }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# A later netlist moves place_pins' choice, so the ports are put back where
# they were frozen, from the top's committed pin order.
source flow/frozen_pins.tcl
place_pins_from_file doc/export_unit_pins.csv

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/strips.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/grid.tcl

write_db $::env(BUILD_DIR)/2_floorplan.odb
