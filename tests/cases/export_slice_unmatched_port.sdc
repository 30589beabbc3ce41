# ==============================================================================
# export_slice_unmatched_port.sdc: a delay on a port the slice lacks
# ==============================================================================

set_input_delay -clock core_clk 100 [get_ports se_exp2_valid]
