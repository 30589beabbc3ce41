# ==============================================================================
# export_unit_late_slice.sdc: slice 3 clocked 40 ps after the band
# ==============================================================================

set_clock_latency 40 [get_pins u_slice3/*/CLK]
