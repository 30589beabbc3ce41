# ==============================================================================
# export_slice_func.sdc: slice partition, functional mode
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clock core_clk
# ------------------------------------------------------------------------------
set period 1176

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
# Scan shift is timed in its own mode, so the scan enable is held inactive here.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the slice's registers. Each
# carries the top's port buffer (BUFx4 into 6 um of M4 and M5: 45 ps at SS and
# 15 ps at FF, with derates) and the 30 ps by which the slice's register mean
# may differ from the top band's, in both directions.
#
#   Group                Top budget  Buffer+wire  Offset  Max   Min
#   se_  in and out      470         45 / 15      30      545   -15
#   pa_  in and out      590         45 / 15      30      665   -15
#   seq_ in and out      flop-flop   -            30      560   -30
#   core_rst_n, scan_    flop-flop   -            30      560   -30
#
# A seq_ path is one cycle between a register in the top band and a register
# in the slice, over up to 450 um of M7. The top's register, three BUFx4
# repeaters 150 um apart and the setup take about 305 ps at SS with derates,
# so the top gets 530 ps and the offset 30 ps. The slice keeps
# 1176 - 35 - 560 = 581 ps, which the reset's fan-out to every register needs.
# The minimum counts the top's register and wire as zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set se_in   [get_ports -filter "direction == input" se_*]
set se_out  [get_ports -filter "direction == output" se_*]
set pa_in   [get_ports -filter "direction == input" pa_*]
set pa_out  [get_ports -filter "direction == output" pa_*]
set seq_in  [get_ports -filter "direction == input" {seq_* core_rst_n scan_in*}]
set seq_out [get_ports -filter "direction == output" {seq_* scan_out*}]

# Shader engine (west)
set_input_delay  {*}$outside -max 545 $se_in
set_input_delay  {*}$outside -min -15 $se_in
set_output_delay {*}$outside -max 545 $se_out
set_output_delay {*}$outside -min -15 $se_out

# Primitive assembly (east)
set_input_delay  {*}$outside -max 665 $pa_in
set_input_delay  {*}$outside -min -15 $pa_in
set_output_delay {*}$outside -max 665 $pa_out
set_output_delay {*}$outside -min -15 $pa_out

# Sequencer link, reset and scan (north)
set_input_delay  {*}$outside -max 560 $seq_in
set_input_delay  {*}$outside -min -30 $seq_in
set_output_delay {*}$outside -max 560 $seq_out
set_output_delay {*}$outside -min -30 $seq_out
