# Export slice partition, 1 GHz grade: limits from the block implementation
# specification, with the core clock at 1.0 ns
kind = "block"
kit = "asap7"
cells = 52000

# The 3% drop is shared as 0.8% here and 2.2% in the top, since the top's
# share ran closest at 850 MHz and power rises with the clock
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3 mW per SRAM macro at 850 MHz, scaled with the clock to 1 GHz
[power]
macro_mw = { fakeram_256x128 = 3.53 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The same outline as the 850 MHz grade: 257.472 x 105.84 um
[[goal]]
figure = "die_area_um2"
max = 27251

[[goal]]
figure = "die_width_um"
min = 257.47
max = 257.48

[[goal]]
figure = "die_height_um"
min = 105.83
max = 105.85
