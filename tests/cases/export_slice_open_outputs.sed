# ==============================================================================
# export_slice_open_outputs.sed: drops the shader engine output delays
# ==============================================================================

/^set_output_delay .*\$se_out$/d
