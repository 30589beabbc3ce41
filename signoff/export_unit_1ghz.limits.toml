# Export unit top level, 1 GHz grade: limits from the block implementation
# specification, with the core clock at 1.0 ns and the core-clock port budgets
# kept at the same share of the period (470 of 1176 ps west, 590 east)
kind = "block"
kit = "asap7"
cells = 28000

# The 3% drop is shared as 2.2% here and 0.8% in the slice
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "se_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pa_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pd_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_export_rate"
min = 2.0

[[goal]]
figure = "bench_grant_rate"
min = 1.0

[[goal]]
figure = "bench_read_latency"
max = 7

# The same outline as the 850 MHz grade: 278.208 x 918.0 um
[[goal]]
figure = "die_area_um2"
max = 255395

[[goal]]
figure = "die_width_um"
min = 278.20
max = 278.21

[[goal]]
figure = "die_height_um"
min = 917.99
max = 918.01
