# 1,100 MHz speed grade of the partition: same outline, layers and drop share as the 1,000 MHz part
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 3.5 mW a macro at full rate at 1.0 GHz, scaled to 1.1 GHz
macro_mw = { fakeram_256x128 = 3.85 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# partition outline fixed at RTL freeze: die 127.818 x 190.350 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24330.2
