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

# the hardened partition: its abstract and views from its final database, and its own layout merged into the GDS
[[macro]]
name = "wfp_part"
lef = "build/wfp_part/views/wfp_part.lef"
gds = "build/wfp_part/6_final.gds"
lib = { slow = "build/wfp_part/views/wfp_part_slow.lib", typical = "build/wfp_part/views/wfp_part_typical.lib", fast = "build/wfp_part/views/wfp_part_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# the committed views equal those that make views builds from this layout
[[rebuilt]]
committed = "views/wfp_top.lef"
built = "build/views/wfp_top/wfp_top.lef"

[[rebuilt]]
committed = "views/wfp_top_*.lib"
built = "build/views/wfp_top/wfp_top_*.lib"

[power]
workload = "test=workload"
# a 50 um bump array, VDD and VSS in a checkerboard; each bump feeds its rail at the M9 straps under its 16 um pad,
# at the pad's centre and 6 um either side. The array was centred on an earlier die, and its centre lies 3.2 um south
# and 1.3 um west of this die's; every point still lies on a strap of its own net.
sources.VDD = [["M9", 32.560, 39.640], ["M9", 32.560, 45.640], ["M9", 32.560, 51.640], ["M9", 38.960, 39.640], ["M9", 38.960, 45.640], ["M9", 38.960, 51.640], ["M9", 32.560, 139.640], ["M9", 32.560, 145.640], ["M9", 32.560, 151.640], ["M9", 38.960, 139.640], ["M9", 38.960, 145.640], ["M9", 38.960, 151.640], ["M9", 32.560, 239.640], ["M9", 32.560, 245.640], ["M9", 32.560, 251.640], ["M9", 38.960, 239.640], ["M9", 38.960, 245.640], ["M9", 38.960, 251.640], ["M9", 77.360, 89.640], ["M9", 77.360, 95.640], ["M9", 77.360, 101.640], ["M9", 83.760, 89.640], ["M9", 83.760, 95.640], ["M9", 83.760, 101.640], ["M9", 90.160, 89.640], ["M9", 90.160, 95.640], ["M9", 90.160, 101.640], ["M9", 77.360, 189.640], ["M9", 77.360, 195.640], ["M9", 77.360, 201.640], ["M9", 83.760, 189.640], ["M9", 83.760, 195.640], ["M9", 83.760, 201.640], ["M9", 90.160, 189.640], ["M9", 90.160, 195.640], ["M9", 90.160, 201.640], ["M9", 77.360, 289.640], ["M9", 77.360, 295.640], ["M9", 77.360, 301.640], ["M9", 83.760, 289.640], ["M9", 83.760, 295.640], ["M9", 83.760, 301.640], ["M9", 90.160, 289.640], ["M9", 90.160, 295.640], ["M9", 90.160, 301.640], ["M9", 128.560, 39.640], ["M9", 128.560, 45.640], ["M9", 128.560, 51.640], ["M9", 134.960, 39.640], ["M9", 134.960, 45.640], ["M9", 134.960, 51.640], ["M9", 128.560, 139.640], ["M9", 128.560, 145.640], ["M9", 128.560, 151.640], ["M9", 134.960, 139.640], ["M9", 134.960, 145.640], ["M9", 134.960, 151.640], ["M9", 128.560, 239.640], ["M9", 128.560, 245.640], ["M9", 128.560, 251.640], ["M9", 134.960, 239.640], ["M9", 134.960, 245.640], ["M9", 134.960, 251.640], ["M9", 179.760, 89.640], ["M9", 179.760, 95.640], ["M9", 179.760, 101.640], ["M9", 186.160, 89.640], ["M9", 186.160, 95.640], ["M9", 186.160, 101.640], ["M9", 179.760, 189.640], ["M9", 179.760, 195.640], ["M9", 179.760, 201.640], ["M9", 186.160, 189.640], ["M9", 186.160, 195.640], ["M9", 186.160, 201.640], ["M9", 179.760, 289.640], ["M9", 179.760, 295.640], ["M9", 179.760, 301.640], ["M9", 186.160, 289.640], ["M9", 186.160, 295.640], ["M9", 186.160, 301.640], ["M9", 230.960, 39.640], ["M9", 230.960, 45.640], ["M9", 230.960, 51.640], ["M9", 237.360, 39.640], ["M9", 237.360, 45.640], ["M9", 237.360, 51.640], ["M9", 230.960, 139.640], ["M9", 230.960, 145.640], ["M9", 230.960, 151.640], ["M9", 237.360, 139.640], ["M9", 237.360, 145.640], ["M9", 237.360, 151.640], ["M9", 230.960, 239.640], ["M9", 230.960, 245.640], ["M9", 230.960, 251.640], ["M9", 237.360, 239.640], ["M9", 237.360, 245.640], ["M9", 237.360, 251.640], ["M9", 282.160, 89.640], ["M9", 282.160, 95.640], ["M9", 282.160, 101.640], ["M9", 288.560, 89.640], ["M9", 288.560, 95.640], ["M9", 288.560, 101.640], ["M9", 282.160, 189.640], ["M9", 282.160, 195.640], ["M9", 282.160, 201.640], ["M9", 288.560, 189.640], ["M9", 288.560, 195.640], ["M9", 288.560, 201.640], ["M9", 282.160, 289.640], ["M9", 282.160, 295.640], ["M9", 282.160, 301.640], ["M9", 288.560, 289.640], ["M9", 288.560, 295.640], ["M9", 288.560, 301.640]]
sources.VSS = [["M9", 29.360, 89.640], ["M9", 29.360, 95.640], ["M9", 29.360, 101.640], ["M9", 35.760, 89.640], ["M9", 35.760, 95.640], ["M9", 35.760, 101.640], ["M9", 29.360, 189.640], ["M9", 29.360, 195.640], ["M9", 29.360, 201.640], ["M9", 35.760, 189.640], ["M9", 35.760, 195.640], ["M9", 35.760, 201.640], ["M9", 29.360, 289.640], ["M9", 29.360, 295.640], ["M9", 29.360, 301.640], ["M9", 35.760, 289.640], ["M9", 35.760, 295.640], ["M9", 35.760, 301.640], ["M9", 80.560, 39.640], ["M9", 80.560, 45.640], ["M9", 80.560, 51.640], ["M9", 86.960, 39.640], ["M9", 86.960, 45.640], ["M9", 86.960, 51.640], ["M9", 80.560, 139.640], ["M9", 80.560, 145.640], ["M9", 80.560, 151.640], ["M9", 86.960, 139.640], ["M9", 86.960, 145.640], ["M9", 86.960, 151.640], ["M9", 80.560, 239.640], ["M9", 80.560, 245.640], ["M9", 80.560, 251.640], ["M9", 86.960, 239.640], ["M9", 86.960, 245.640], ["M9", 86.960, 251.640], ["M9", 131.760, 89.640], ["M9", 131.760, 95.640], ["M9", 131.760, 101.640], ["M9", 138.160, 89.640], ["M9", 138.160, 95.640], ["M9", 138.160, 101.640], ["M9", 131.760, 189.640], ["M9", 131.760, 195.640], ["M9", 131.760, 201.640], ["M9", 138.160, 189.640], ["M9", 138.160, 195.640], ["M9", 138.160, 201.640], ["M9", 131.760, 289.640], ["M9", 131.760, 295.640], ["M9", 131.760, 301.640], ["M9", 138.160, 289.640], ["M9", 138.160, 295.640], ["M9", 138.160, 301.640], ["M9", 176.560, 39.640], ["M9", 176.560, 45.640], ["M9", 176.560, 51.640], ["M9", 182.960, 39.640], ["M9", 182.960, 45.640], ["M9", 182.960, 51.640], ["M9", 189.360, 39.640], ["M9", 189.360, 45.640], ["M9", 189.360, 51.640], ["M9", 176.560, 139.640], ["M9", 176.560, 145.640], ["M9", 176.560, 151.640], ["M9", 182.960, 139.640], ["M9", 182.960, 145.640], ["M9", 182.960, 151.640], ["M9", 189.360, 139.640], ["M9", 189.360, 145.640], ["M9", 189.360, 151.640], ["M9", 176.560, 239.640], ["M9", 176.560, 245.640], ["M9", 176.560, 251.640], ["M9", 182.960, 239.640], ["M9", 182.960, 245.640], ["M9", 182.960, 251.640], ["M9", 189.360, 239.640], ["M9", 189.360, 245.640], ["M9", 189.360, 251.640], ["M9", 227.760, 89.640], ["M9", 227.760, 95.640], ["M9", 227.760, 101.640], ["M9", 234.160, 89.640], ["M9", 234.160, 95.640], ["M9", 234.160, 101.640], ["M9", 240.560, 89.640], ["M9", 240.560, 95.640], ["M9", 240.560, 101.640], ["M9", 227.760, 189.640], ["M9", 227.760, 195.640], ["M9", 227.760, 201.640], ["M9", 234.160, 189.640], ["M9", 234.160, 195.640], ["M9", 234.160, 201.640], ["M9", 240.560, 189.640], ["M9", 240.560, 195.640], ["M9", 240.560, 201.640], ["M9", 227.760, 289.640], ["M9", 227.760, 295.640], ["M9", 227.760, 301.640], ["M9", 234.160, 289.640], ["M9", 234.160, 295.640], ["M9", 234.160, 301.640], ["M9", 240.560, 289.640], ["M9", 240.560, 295.640], ["M9", 240.560, 301.640], ["M9", 278.960, 39.640], ["M9", 278.960, 45.640], ["M9", 278.960, 51.640], ["M9", 285.360, 39.640], ["M9", 285.360, 45.640], ["M9", 285.360, 51.640], ["M9", 278.960, 139.640], ["M9", 278.960, 145.640], ["M9", 278.960, 151.640], ["M9", 285.360, 139.640], ["M9", 285.360, 145.640], ["M9", 285.360, 151.640], ["M9", 278.960, 239.640], ["M9", 278.960, 245.640], ["M9", 278.960, 251.640], ["M9", 285.360, 239.640], ["M9", 285.360, 245.640], ["M9", 285.360, 251.640]]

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

# The two top scan segments that end on pclk flops reach their scan_out through a lock-up latch on clk, whose data
# input takes the last pclk flop's output with no scan mux between. This entry stands ahead of the apb payload's,
# which would otherwise take these paths.
[[crossing]]
scheme = "other"
from = ["u_apb_slave.*"]
to = ["scan_out_lockup_*"]
modes = ["func", "bist"]
reason = "the latch drives scan_out alone, which is read only in shift, where clk and pclk come from one source and are timed as one clock; in func and bist its value is not used"

# apb handshake: each direction is one level, held until the other side answers, through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_reg*"]
reason = "the request level is held until the acknowledge returns, and is taken through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg*"]
reason = "the acknowledge level is held until the request falls, and is taken through u_apb_slave.u_ack_sync"

# apb payload, held steady while its handshake level is up
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.write_reg*", "u_apb_slave.addr_reg*", "u_apb_slave.wdata_reg*", "u_apb_slave.strb_reg*"]
reason = "written only while no request is pending, and read in the clk domain only once the request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_reg*", "u_regs.slverr_reg*"]
reason = "written only before the acknowledge rises, and read in the pclk domain only once the acknowledge is seen"

# resets: each is asserted asynchronously into a two-flop synchronizer whose output drops at once and is a
# synchronous reset everywhere behind it, so the raw assertion reaches the D logic of every register. A register
# that goes metastable at assertion settles while the reset is held, and release passes both stages.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "asynchronous assertion held for at least three clock cycles, as the interface requires, synchronous release through two flops"

# in shift, test_mode takes both resets past their synchronizers straight to the synchronous resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the synchronizers are bypassed in test mode, and the tester holds both resets steady while it shifts"

# scan flops are swapped in after the floorplan, and stitched with their lock-up latches after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and stitched with lock-up latches where a chain passes from clk to pclk and from pclk to scan_out, after the first placement"

# the lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_out_lockup_*"]
reason = "lock-up latches of the scan chains, which hold a shifted bit for half a period where a chain passes from a clk flop to a pclk flop and from a pclk flop to scan_out, so that the two clock pins may be skewed in shift"


# slice requests carry 64-byte line addresses, so bits 5:0 of every request address are zero
[[allow]]
what = "constant_output"
names = ["slc*_req_addr[0]", "slc*_req_addr[1]", "slc*_req_addr[2]", "slc*_req_addr[3]", "slc*_req_addr[4]", "slc*_req_addr[5]"]
reason = "request addresses are line addresses, with bits 5:0 zero"

# apb inputs that the register map ignores, and the pointer address bit that tables never use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "cmd_ptr_addr[0]"]
reason = "byte address bits 1:0, penable (transfers start in the setup phase) and pprot are ignored; no register has a writable bit in pwdata bits 4 to 7 or 9 to 31, so strobes 2 and 3 select nothing; pointer tables are 2-byte aligned"
