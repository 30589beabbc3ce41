# ==============================================================================
# export_unit_late_slice.sdc: slice 3 clocked 60 ps after the band
# ==============================================================================
# The slow-loop case, read with this one, clocks the sequencer's credits late
# and so moves the band's register mean up by about 7 ps; 60 ps leaves slice 3
# well past the 30 ps bound all the same.

set_clock_latency 60 [get_pins u_slice3/*/CLK]
