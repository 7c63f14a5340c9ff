kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.023
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at 52% utilization at RTL freeze (20,249 um2), with 3% for the throughput changes to the request path.
[[goal]]
figure = "die_area_um2"
max = 20850
