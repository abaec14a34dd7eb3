include = "signoff/wfp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wfp_top/1_synth.v"
def = "build/wfp_top/6_final.def"
gds = "build/wfp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfp_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wfp_top.bist.sdc"]

# the hardened partition; its views join once its own run has passed
[[macro]]
name = "wfp_part"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"

# drivers and loads, every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the north and south budgets hold in shift too
[[timing.port]]
name = ["slc*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["cmd_*", "tile_*"]
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# the chains shift only in shift, but the partitions' timing views check their scan inputs in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
