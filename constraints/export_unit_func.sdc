# ==============================================================================
# export_unit_func.sdc: top level, functional mode
# ==============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fab_clk  -period 2000 [get_ports fab_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it is derated by twice the margin of the
# other cells to stand in for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Functional mode holds the scan enable low. Shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------
# Shader engines (west)
set_input_delay  {*}$core -max 470 [get_ports -filter "direction == input"  se_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input"  se_*]
set_output_delay {*}$core -max 470 [get_ports -filter "direction == output" se_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" se_*]

# Primitive assembly (east)
set_input_delay  {*}$core -max 590 [get_ports -filter "direction == input"  pa_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input"  pa_*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" pa_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" pa_*]

# Primitive distributor (east)
set_input_delay  {*}$core -max 590 [get_ports -filter "direction == input"  pd_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input"  pd_*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" pd_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" pd_*]

# Scan chains 0 to 16, half a period each side
set core_scan_in  [get_ports {scan_in[0:16]}]
set core_scan_out [get_ports {scan_out[0:16]}]
set_input_delay  {*}$core -max 588 [concat [get_ports scan_en] $core_scan_in]
set_input_delay  {*}$core -min   0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core -max 588 $core_scan_out
set_output_delay {*}$core -min   0 $core_scan_out

# Core reset
# core_rst_n is asynchronous at the pin and meets only the first stage of the
# reset synchronizer. It is bounded to half a period instead of timed against
# a clock, and has no hold check.
set_max_delay -ignore_clock_latency 588 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ------------------------------------------------------------------------------
# fab_clk interfaces
# ------------------------------------------------------------------------------
# AHB-Lite slave (west) and its reset, at 45% of the period
set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports fab_rst_n]]
set_input_delay  {*}$fabric -max 900 $fabric_inputs
set_input_delay  {*}$fabric -min   0 $fabric_inputs
set_output_delay {*}$fabric -max 900 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min   0 [get_ports -filter "direction == output" ahb_*]

# Fabric scan chain 17, half a period each side
set_input_delay  {*}$fabric -max 1000 [get_ports {scan_in[17]}]
set_input_delay  {*}$fabric -min    0 [get_ports {scan_in[17]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[17]}]
set_output_delay {*}$fabric -min    0 [get_ports {scan_out[17]}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# core_clk and fab_clk are asynchronous. Every signal between them passes a
# two-flop synchronizer, or is held data captured under a synchronized request,
# so each crossing is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]

# Fabric reset into the core
# fab_rst_n meets core_clk only at the control crossing's synchronizer, where
# a later arrival only holds captures back longer. It is bounded to one core
# period after its fabric input delay.
set_max_delay -ignore_clock_latency 2076 -from [get_ports fab_rst_n] -to [get_clocks core_clk]
