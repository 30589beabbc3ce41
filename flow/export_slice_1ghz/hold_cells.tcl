# ==============================================================================
# hold_cells.tcl: the kit's delay cells free for hold repair
# ==============================================================================
# The platform's dont-use list bars every *xp* cell, the HB delay cells among
# them, so hold repair pads with chains of BUFx2. One delay cell takes the
# place of two to four buffers.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
