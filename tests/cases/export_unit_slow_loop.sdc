# ==============================================================================
# export_unit_slow_loop.sdc: sequencer credits clocked 300 ps late
# ==============================================================================

set_clock_latency 300 [get_pins u_sequencer.credit*/CLK]
