# ==============================================================================
# views.tcl: abstract and timing view of the slice, one corner
# ==============================================================================

read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
source $::env(FLOW_DIR)/setup.tcl

# A routed source is timed on its extracted wires and its built tree, and a
# placed one on estimates with ideal clocks.
set spef $::env(BUILD_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
    set ::clock_tree_built 1
}

# The constraints have no driving cells, which would otherwise be counted into
# every arc of the model.
read_sdc $::env(BUILD_DIR)/views/export_slice_views.sdc
if {![file exists $spef]} {
    estimate_parasitics -placement
}

write_timing_model -library_name export_slice_$corner \
    $::env(BUILD_DIR)/views/export_slice_$corner.lib

# Register clock mean
# The view's clock tree paths give only the shortest and longest sink, and
# their middle lay 10 to 15 ps above the registers' mean in flat timing. The
# mean is written beside the view, at the port's ideal edge, for the top's
# balance. SRAM clock pins are left out.
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\)\s+r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "views: no rising core_clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
}
set channel [open $::env(BUILD_DIR)/views/export_slice_$corner.clock w]
puts $channel [format "register_mean %.3f %d" [expr {$sum / $count}] $count]
close $channel

# The abstract blocks every layer up to M6 over the whole slice, so the top
# routes over it on M7 alone.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/export_slice.lef
}
