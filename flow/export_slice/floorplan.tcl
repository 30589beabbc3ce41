# ==============================================================================
# floorplan.tcl: outline, macros, pins, taps, grid and scan flops
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design export_slice
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is sized at the target utilization (cells, taps and macros over the
# core) with room for the growth from scan, taps and repair. Height is a
# multiple of 2.16 um (rows, rails and the M4 and M5 track pitches) and width
# of 0.432 um (sites and tracks). The margin holds the supply straps' ends.
set margin 1.08

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {[string trim $::env(SLICE_OUTLINE)] ne ""} {
    lassign $::env(SLICE_OUTLINE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
} else {
    set growth [expr {1.0 + $::env(SLICE_GROWTH) / 100.0}]
    set core_area [expr {($cell_area * $growth + $macro_area) * 100.0 / $::env(SLICE_UTILIZATION)}]
    set core_height [expr {2.16 * round(sqrt($core_area / $::env(SLICE_ASPECT)) / 2.16)}]
    set core_width [expr {0.432 * round($core_area / $core_height / 0.432)}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "outline: cells %.1f um2, macros %.1f um2, synthesized utilization %.1f%%" \
          $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Six banks stand upright in a row across the middle, in three pairs. The west
# bank of each pair is mirrored (MY) so that both pin edges face the pair's
# channel, which holds the banks' write buffers and read capture. Exports come
# from the west margin and reads leave through the east margin.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 6} {
    error "floorplan: [llength $macros] macros, 6 expected"
}

set sram [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

set free [expr {$core_width - 6 * $macro_width}]
set west_margin [expr {0.20 * $free}]
set channel [expr {0.14 * $free}]
set gap [expr {0.06 * $free}]

# The row stands 2.16 um north of the middle. The south strip carries the read
# data that leaves the banks near their south ends, and at the middle it
# overflowed under banks 3 and 4 in global routing.
set macro_y [expr {$margin + 0.54 * round(($core_height - $macro_height) / 2 / 0.54) + 2.16}]
set x [expr {$margin + $west_margin}]
foreach {west east} $macros {
    place_macro -macro_name $west -location [list $x $macro_y] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name $east -location [list $x $macro_y] -orientation R0
    set x [expr {$x + $macro_width + $gap}]
}

foreach name $macros {
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out around the banks
set halo $::env(SLICE_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
place_row_taps TAPCELL_ASAP7_75t_R 40

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Shader engine west, primitive assembly east, and the sequencer link with
# clock, reset and scan on the north edge, which faces the top band.
proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names se_*] -region left:*
set_io_pin_constraint -pin_names [port_names pa_*] -region right:*
set_io_pin_constraint -pin_names [port_names {seq_* core_rst_n scan_*}] -region top:*
set_io_pin_constraint -pin_names [port_names core_clk] \
    -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# A later netlist moves place_pins' choice, so the pins are put back where
# they were frozen, from the slice's committed pin order.
source flow/frozen_pins.tcl
place_pins_from_file doc/export_slice_pins.csv

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/grid.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops scan_en

write_db $::env(BUILD_DIR)/2_floorplan.odb
