# ==============================================================================
# room_check.sdc: delay budget of the B0 room check
# ==============================================================================
# The check sits at the start of the one-cycle grant loop, between registers
# and the grant select, so it is given 150 ps of the 1176 ps period at SS.

create_clock -name core_clk -period 1176

set_input_delay  526 -clock core_clk [all_inputs]
set_output_delay 500 -clock core_clk [all_outputs]
