# revision B of the 1,000 MHz part (round-robin fence completion by ECO): the same limits as its revision A
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# tag pipeline, adjacent neighbour
[[timing.port]]
name = "tp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rr_*", "cmp_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 10

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# resets, scan and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# one 128-byte line per cycle on a contiguous fill
[[goal]]
figure = "bench_fill_lines_per_kcycle"
min = 1000

# one 128-byte line per cycle across the rows of a descriptor, one-line rows in consecutive lines
[[goal]]
figure = "bench_row_fill_lines_per_kcycle"
min = 1000

# uncontended read, top input register to top output register
[[goal]]
figure = "bench_read_latency_cycles"
max = 7
