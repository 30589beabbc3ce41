# ==============================================================================
# export_slice_1ghz_func.sdc: slice partition of the 1 GHz grade, functional mode
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clock core_clk
# ------------------------------------------------------------------------------
set period 1000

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
#   se_  in and out      400         45 / 15      30      475   -15
#   pa_  in and out      502         45 / 15      30      577   -15
#   seq_ in and out      flop-flop   -            30      360   -30
#   core_rst_n, scan_    flop-flop   -            30      360   -30
#
# The top's budgets are the 850 MHz grade's at the same share of the period
# (470 and 590 of 1176 ps). A seq_ path is one cycle between a register in the
# top band and a register in the slice, over up to 450 um of M7. The top's
# register, three BUFx4 repeaters 150 um apart and the setup took about 305 ps
# at SS with derates at 850 MHz, so the top gets 330 ps and the offset 30 ps.
# The slice keeps 1000 - 35 - 360 = 605 ps, more than the 581 ps that the
# reset's fan-out to every register needed at 850 MHz. The minimum counts the
# top's register and wire as zero.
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
