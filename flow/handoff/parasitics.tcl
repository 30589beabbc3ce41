# ==============================================================================
# parasitics.tcl: extracted parasitics of the final top
# ==============================================================================

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The rules must hold one model, since the one file stands for every corner.
set channel [open $rules]
set text [read $channel]
close $channel
if {![regexp -line {^DensityRate\s+(\d+)} $text -> models]} {
    error "parasitics: no DensityRate line in $rules"
}
if {$models != 1} {
    error "parasitics: $rules holds $models models, so each corner needs its own file"
}

# The setup is read as in the final stage, because the extraction takes the
# layer and via values that it sets. Without them the files differ.
read_db $::env(TOP_DB)
source $::env(FLOW_DIR)/setup.tcl

extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
