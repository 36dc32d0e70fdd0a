# Lookup slice, speed grade 1000: the specification's limits

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 22,000 cells, as a ceiling
cells = 44000

# Static IR drop: 3% per rail in all, 0.75% of it inside the slice
[limits]
ir_drop_pct = 0.75

# M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power on top of Liberty's, scaled from 900 to 1000 MHz
[power]
macro_mw.fakeram_256x64 = 3.333
macro_mw.fakeregfile_128x64 = 2.222
macro_mw.fakeram7_64x28 = 1.111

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

# One header every 8 cycles
[[goal]]
figure = "bench_mheaders_per_s"
min = 125

# Same latency for every header, at most 48 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 48

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Release 1.0's outline: 119.664 x 79.920 um, 1.5 to 1 at 50% utilization; revision B is 5% narrower
[[goal]]
figure = "die_area_um2"
max = 9563.6
