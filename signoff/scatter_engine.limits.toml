# scatter_engine: the specification's limits

kind = "block"
kit  = "asap7"

# About 50,000 placed instances planned; twice that as the ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR analysis at the slow corner, with the memories' stated power
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128    = 2.0
fakeram7_128x64    = 1.0
fakeregfile_128x64 = 1.0

# Clocks, by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.1628
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["host_clk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["host_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.060]

# Port budgets, by interface and mode
[[timing.port]]
name      = ["host_cmd_*", "host_event_*"]
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = ["counter_event_*", "ack_*"]
modes     = ["func"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name      = ["tx0_*", "tx1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and first-header latency from the sustained workload
[[goal]]
figure = "bench_headers_per_cycle"
min    = 1.98

[[goal]]
figure = "bench_first_header_cycles"
max    = 20

# Frozen outline: 181.332 x 151.200 um core for 52% starting utilization of the
# frozen synthesis, inside a die of 185.652 x 155.520 um
[[goal]]
figure = "die_area_um2"
max    = 28873.0
