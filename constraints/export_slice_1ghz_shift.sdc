# ==============================================================================
# export_slice_1ghz_shift.sdc: slice partition of the 1 GHz grade, scan shift mode
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clock core_clk
# ------------------------------------------------------------------------------
set period 10000

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
# The port budgets are those of the functional mode, in ps. Only the minimum
# delays, which carry the 30 ps clock offset, matter at this period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set se_in   [get_ports -filter "direction == input" se_*]
set se_out  [get_ports -filter "direction == output" se_*]
set pa_in   [get_ports -filter "direction == input" pa_*]
set pa_out  [get_ports -filter "direction == output" pa_*]
set seq_in  [get_ports -filter "direction == input" {seq_* core_rst_n scan_in*}]
set seq_out [get_ports -filter "direction == output" {seq_* scan_out*}]

# Shader engine (west)
set_input_delay  {*}$outside -max 475 $se_in
set_input_delay  {*}$outside -min -15 $se_in
set_output_delay {*}$outside -max 475 $se_out
set_output_delay {*}$outside -min -15 $se_out

# Primitive assembly (east)
set_input_delay  {*}$outside -max 577 $pa_in
set_input_delay  {*}$outside -min -15 $pa_in
set_output_delay {*}$outside -max 577 $pa_out
set_output_delay {*}$outside -min -15 $pa_out

# Sequencer link, reset and scan (north)
set_input_delay  {*}$outside -max 360 $seq_in
set_input_delay  {*}$outside -min -30 $seq_in
set_output_delay {*}$outside -max 360 $seq_out
set_output_delay {*}$outside -min -30 $seq_out
