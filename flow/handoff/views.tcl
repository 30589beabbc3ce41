# ==============================================================================
# views.tcl: abstract and timing view of the top, one corner
# ==============================================================================

read_db $::env(TOP_DB)
source $::env(FLOW_DIR)/setup.tcl

# With several corners loaded, every view would take the slow corner's
# clock-to-output.
if {[llength [sta::scenes]] != 1} {
    error "views: [llength [sta::scenes]] corners loaded, a view needs exactly one"
}

read_spef $::env(SPEF_FILE)

# The constraints have no driving cells, which would otherwise be counted into
# every arc of the model.
set ::clock_tree_built 1
read_checked_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name export_unit_$corner $::env(VIEW_DIR)/export_unit_$corner.lib

# Every layer that the top uses is blocked over the whole die, the M8 and M9
# supply straps included, so only its pins are open to the level above.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/export_unit.lef
}
