kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift", "capture"]
period_ns = 20
uncertainty_ns = [0.05, 0.22]
optional = true

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture"]
period_ns = 50
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "eng*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]

[[goal]]
figure = "bench_lb_reads_per_cycle"
min = 3.5

[[goal]]
figure = "bench_read_latency_cycles"
max = 7
