# ==============================================================================
# layout_hook.tcl: place-and-route settings of the top's later stages
# ==============================================================================

# The router's repair also buffers against crosstalk, which no limit of the
# specification asks for; on the top it put 14,425 buffers on the nets at
# global route and took setup to -3.2 ns.
set_signoff_parts -noise_cures 0
