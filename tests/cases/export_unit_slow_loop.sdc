# ==============================================================================
# export_unit_slow_loop.sdc: sequencer credits clocked 600 ps late
# ==============================================================================
# Half a period late at the loop's launch, well past the 235 ps that the loop
# keeps at SS. 300 ps no longer sufficed on the placed top of release 1.3,
# whose credit paths kept 570 ps at placement.

set_clock_latency 600 [get_pins u_sequencer.credit*/CLK]
