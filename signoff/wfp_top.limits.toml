kind = "block"
kit = "asap7"

# planned 15,000 cells of the top's own logic; the ceiling allows for synthesis settings
cells = 30000

[limits]
# 3% at 1.25 x full-load power is 2.4% at full load; the top's share, bumps to partition pins
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load
[power]
macro_mw.fakeram7_256x32 = 1.2

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# slice ports, north, across a channel
[[timing.port]]
name = ["slc*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# command and tile ports, south, the engine abuts
[[timing.port]]
name = ["cmd_*", "tile_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# apb, west
[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# test, west
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one dense tile every 16 cycles, from the sustained workload run
[[goal]]
figure = "tile_interval_cycles"
value = "bench_stream_cycles / bench_stream_intervals"
max = 16.0

# last line beat at a slice port to last tile beat, no contention
[[goal]]
figure = "latency_cycles"
value = "bench_latency_cycles"
max = 28

# outline at RTL freeze: the 2 x 2 partition array, channels under 12 um and the strips, 322.272 x 343.44 um;
# within 1% of it
[[goal]]
figure = "die_area_um2"
max = 111800
