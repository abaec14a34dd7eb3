kind = "block"
kit = "asap7"

# planned 22,000 cells; the ceiling allows for synthesis settings
cells = 44000

[limits]
# 3% at 1.25 x full-load power is 2.4% at full load; the partition's share
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# macro power at full load
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0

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

# outline at RTL freeze: 54% starting utilization gives 129.168 x 127.44 um
[[goal]]
figure = "die_area_um2"
max = 16500
