include = "signoff/wfp_part.limits.toml"
design = "designs/wfp_part.json"

[files]
synth = "build/wfp_part/1_synth.v"
def = "build/wfp_part/6_final.def"
gds = "build/wfp_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfp_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfp_part.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wfp_part.bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# the bench runs the whole port around the partition, and the top's pointer buffer is built of this macro
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[allow]]
what = "unread_input"
names = ["desc_row[0]", "desc_row[1]"]
reason = "every descriptor that partition p receives is for a row r with r mod 4 = p, so the low two bits of desc_row are p on all of them and only the local row, bits 3:2, is read"

# the top drives and samples every pin from its own registers across up to 300 um of M7
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.06, 0.56]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.06, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# the committed views equal those that make views builds from this layout
[[rebuilt]]
committed = "views/wfp_part.lef"
built = "build/views/wfp_part/wfp_part.lef"

[[rebuilt]]
committed = "views/wfp_part_*.lib"
built = "build/views/wfp_part/wfp_part_*.lib"

[power]
workload = "test=workload"
