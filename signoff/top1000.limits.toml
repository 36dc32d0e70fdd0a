# Six-slice classifier top, speed grade 1000: the specification's limits

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 13,000 cells, as a ceiling
cells = 26000

# Static IR drop: 3% per rail in all, 2.25% of it in the top's grid
[limits]
ir_drop_pct = 2.25

# Signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Longest bound on a crossing between pclk and core_clk
[timing]
max_delay_ns = 1.0

# Core clock: 1000 MHz in func, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# APB clock, asynchronous
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# West headers from the abutting header extractor
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.445]

# East results to the steering block
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# APB on the south edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# 750 M headers/s for the six slices
[[goal]]
figure = "bench_mheaders_per_s"
min = 750

# Same latency for every header: the slice's 48 cycles and the top's fixed 2
[[goal]]
figure = "bench_latency_cycles"
max = 50

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Release 1.0's outline: 144.720 x 501.660 um, the slice column and the east strip; revision B is narrower
[[goal]]
figure = "die_area_um2"
max = 72600.3
