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

# The abstract blocks every layer up to M6 over the whole slice, so the top
# routes over it on M7 alone.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/export_slice.lef
}
