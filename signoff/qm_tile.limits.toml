kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.023
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_line_rate_pct"
min = 99.9

[[goal]]
figure = "bench_victim_rate_pct"
min = 95.0

# Square outline from the partitions, channels and edge rows at RTL freeze (157,959 um2), with 1% for partition growth.
[[goal]]
figure = "die_area_um2"
max = 159500

[[goal]]
figure = "bench_victim_same_output_rate_pct"
min = 95.0

[[goal]]
figure = "bench_stall_backlog_rate_pct"
min = 99.9

[[goal]]
figure = "bench_output_contention_rate_pct"
min = 99.9
