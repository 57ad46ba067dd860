include = "signoff/qlg_top.limits.toml"
design = "designs/qlg_top.json"

[[macro]]
name = "qlg_quad"
lef = "build/qlg_quad/views/final/qlg_quad.lef"
gds = "build/qlg_quad/final.gds"
lib = { slow = "build/qlg_quad/views/final/qlg_quad_slow.lib", typical = "build/qlg_quad/views/final/qlg_quad_typical.lib", fast = "build/qlg_quad/views/final/qlg_quad_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[files]
synth = "build/qlg_top/synth.v"
odb = "build/qlg_top/final.odb"
gds = "build/qlg_top/final.gds"

# one SDC for both modes, switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/qlg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qlg_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops at the floorplan and its chains stitched through the partitions after global placement"

[[inserted]]
hold = { "g_quad*.u_quad/scan_in" = 0 }
stage = "layout"
reason = "the RTL ties each partition's scan inputs low, and the stitch drives them from lockup latches; with scan_en low no partition flop takes its scan input, as the partition's own equiv proves with its scan inputs free"

# structure
[[allow]]
what = "constant_output"
names = ["lod_data[30]", "lod_data[31]", "lod_data[32]", "lod_data[33]", "lod_data[34]", "lod_data[35]", "lod_data[36]", "lod_data[37]", "lod_data[38]", "lod_data[39]", "lod_data[40]", "lod_data[41]", "lod_data[42]", "lod_data[43]", "lod_data[44]", "lod_data[45]", "lod_data[46]", "lod_data[47]", "lod_data[48]", "lod_data[49]", "lod_data[50]", "lod_data[51]", "lod_data[52]", "lod_data[53]", "lod_data[54]", "lod_data[55]", "lod_data[56]", "lod_data[57]", "lod_data[58]", "lod_data[59]", "lod_data[60]", "lod_data[61]", "lod_data[62]", "lod_data[63]"]
reason = "the reserved LOD fields are zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every writable register field lies in bits 7:0 of the write data, and a SEQ transfer is taken as a NONSEQ one, so HTRANS[0] is not read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at every change of clock"

# test ports and the shift mode
# Scan enable and test mode settle between shift and capture, and scan data
# gets half the period on each side. In shift mode the functional ports keep
# their budgets in ps, at least 500 against the 10 ns period.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and scan shift holds every flop on its scan input"

[[crossing]]
scheme = "other"
from = ["u_control_crossing.command"]
modes = ["shift"]
reason = "the clock gate that the command enables is held open by scan_en in shift"

# handshakes between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_request", "u_reset_control.fab_request", "u_reset_control.u_core_request_sync.q", "u_reset_control.u_fab_request_sync.q"]
reason = "each domain's reset request, and its echo back, pass through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.request", "u_control_crossing.acknowledge"]
gated_by = ["u_reset_control.core_reset_hold", "u_reset_control.fab_reset_hold", "u_reset_control.u_fab_request_sync.q"]
reason = "request and acknowledge of the register handshake, each through two flops; the synchronizers clear while either domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.command", "u_control_crossing.data"]
reason = "held by the fabric while the request is up, and taken by the core only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.response_data"]
reason = "held by the core while the acknowledge is up, and read by the bus only after the acknowledge synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "the lockup latch ahead of the fabric registers of chain 15; both clocks run at 10 ns in phase in shift"

# bumps on a 50 um grid from 25 um off the south-west corner, as a checkerboard;
# each feeds the M9 straps of its own rail along its 20 um landing; the two
# source lists are copied from build/qlg_top/reports/power_sources.toml,
# which the pdn stage (flow/scripts/pdn.tcl) writes
[power]
sources.VDD = [["M9", 32.780, 15.000], ["M9", 32.780, 17.000], ["M9", 32.780, 19.000], ["M9", 32.780, 21.000], ["M9", 32.780, 23.000], ["M9", 32.780, 25.000], ["M9", 32.780, 27.000], ["M9", 32.780, 29.000], ["M9", 32.780, 31.000], ["M9", 32.780, 33.000], ["M9", 32.780, 35.000], ["M9", 27.780, 15.000], ["M9", 27.780, 17.000], ["M9", 27.780, 19.000], ["M9", 27.780, 21.000], ["M9", 27.780, 23.000], ["M9", 27.780, 25.000], ["M9", 27.780, 27.000], ["M9", 27.780, 29.000], ["M9", 27.780, 31.000], ["M9", 27.780, 33.000], ["M9", 27.780, 35.000], ["M9", 22.780, 15.000], ["M9", 22.780, 17.000], ["M9", 22.780, 19.000], ["M9", 22.780, 21.000], ["M9", 22.780, 23.000], ["M9", 22.780, 25.000], ["M9", 22.780, 27.000], ["M9", 22.780, 29.000], ["M9", 22.780, 31.000], ["M9", 22.780, 33.000], ["M9", 22.780, 35.000], ["M9", 17.780, 15.000], ["M9", 17.780, 17.000], ["M9", 17.780, 19.000], ["M9", 17.780, 21.000], ["M9", 17.780, 23.000], ["M9", 17.780, 25.000], ["M9", 17.780, 27.000], ["M9", 17.780, 29.000], ["M9", 17.780, 31.000], ["M9", 17.780, 33.000], ["M9", 17.780, 35.000], ["M9", 132.780, 15.000], ["M9", 132.780, 17.000], ["M9", 132.780, 19.000], ["M9", 132.780, 21.000], ["M9", 132.780, 23.000], ["M9", 132.780, 25.000], ["M9", 132.780, 27.000], ["M9", 132.780, 29.000], ["M9", 132.780, 31.000], ["M9", 132.780, 33.000], ["M9", 132.780, 35.000], ["M9", 127.780, 15.000], ["M9", 127.780, 17.000], ["M9", 127.780, 19.000], ["M9", 127.780, 21.000], ["M9", 127.780, 23.000], ["M9", 127.780, 25.000], ["M9", 127.780, 27.000], ["M9", 127.780, 29.000], ["M9", 127.780, 31.000], ["M9", 127.780, 33.000], ["M9", 127.780, 35.000], ["M9", 122.780, 15.000], ["M9", 122.780, 17.000], ["M9", 122.780, 19.000], ["M9", 122.780, 21.000], ["M9", 122.780, 23.000], ["M9", 122.780, 25.000], ["M9", 122.780, 27.000], ["M9", 122.780, 29.000], ["M9", 122.780, 31.000], ["M9", 122.780, 33.000], ["M9", 122.780, 35.000], ["M9", 117.780, 15.000], ["M9", 117.780, 17.000], ["M9", 117.780, 19.000], ["M9", 117.780, 21.000], ["M9", 117.780, 23.000], ["M9", 117.780, 25.000], ["M9", 117.780, 27.000], ["M9", 117.780, 29.000], ["M9", 117.780, 31.000], ["M9", 117.780, 33.000], ["M9", 117.780, 35.000], ["M9", 232.780, 15.000], ["M9", 232.780, 17.000], ["M9", 232.780, 19.000], ["M9", 232.780, 21.000], ["M9", 232.780, 23.000], ["M9", 232.780, 25.000], ["M9", 232.780, 27.000], ["M9", 232.780, 29.000], ["M9", 232.780, 31.000], ["M9", 232.780, 33.000], ["M9", 232.780, 35.000], ["M9", 227.780, 15.000], ["M9", 227.780, 17.000], ["M9", 227.780, 19.000], ["M9", 227.780, 21.000], ["M9", 227.780, 23.000], ["M9", 227.780, 25.000], ["M9", 227.780, 27.000], ["M9", 227.780, 29.000], ["M9", 227.780, 31.000], ["M9", 227.780, 33.000], ["M9", 227.780, 35.000], ["M9", 222.780, 15.000], ["M9", 222.780, 17.000], ["M9", 222.780, 19.000], ["M9", 222.780, 21.000], ["M9", 222.780, 23.000], ["M9", 222.780, 25.000], ["M9", 222.780, 27.000], ["M9", 222.780, 29.000], ["M9", 222.780, 31.000], ["M9", 222.780, 33.000], ["M9", 222.780, 35.000], ["M9", 217.780, 15.000], ["M9", 217.780, 17.000], ["M9", 217.780, 19.000], ["M9", 217.780, 21.000], ["M9", 217.780, 23.000], ["M9", 217.780, 25.000], ["M9", 217.780, 27.000], ["M9", 217.780, 29.000], ["M9", 217.780, 31.000], ["M9", 217.780, 33.000], ["M9", 217.780, 35.000], ["M9", 332.780, 15.000], ["M9", 332.780, 17.000], ["M9", 332.780, 19.000], ["M9", 332.780, 21.000], ["M9", 332.780, 23.000], ["M9", 332.780, 25.000], ["M9", 332.780, 27.000], ["M9", 332.780, 29.000], ["M9", 332.780, 31.000], ["M9", 332.780, 33.000], ["M9", 332.780, 35.000], ["M9", 327.780, 15.000], ["M9", 327.780, 17.000], ["M9", 327.780, 19.000], ["M9", 327.780, 21.000], ["M9", 327.780, 23.000], ["M9", 327.780, 25.000], ["M9", 327.780, 27.000], ["M9", 327.780, 29.000], ["M9", 327.780, 31.000], ["M9", 327.780, 33.000], ["M9", 327.780, 35.000], ["M9", 322.780, 15.000], ["M9", 322.780, 17.000], ["M9", 322.780, 19.000], ["M9", 322.780, 21.000], ["M9", 322.780, 23.000], ["M9", 322.780, 25.000], ["M9", 322.780, 27.000], ["M9", 322.780, 29.000], ["M9", 322.780, 31.000], ["M9", 322.780, 33.000], ["M9", 322.780, 35.000], ["M9", 317.780, 15.000], ["M9", 317.780, 17.000], ["M9", 317.780, 19.000], ["M9", 317.780, 21.000], ["M9", 317.780, 23.000], ["M9", 317.780, 25.000], ["M9", 317.780, 27.000], ["M9", 317.780, 29.000], ["M9", 317.780, 31.000], ["M9", 317.780, 33.000], ["M9", 317.780, 35.000], ["M9", 82.780, 65.000], ["M9", 82.780, 67.000], ["M9", 82.780, 69.000], ["M9", 82.780, 71.000], ["M9", 82.780, 73.000], ["M9", 82.780, 75.000], ["M9", 82.780, 77.000], ["M9", 82.780, 79.000], ["M9", 82.780, 81.000], ["M9", 82.780, 83.000], ["M9", 82.780, 85.000], ["M9", 77.780, 65.000], ["M9", 77.780, 67.000], ["M9", 77.780, 69.000], ["M9", 77.780, 71.000], ["M9", 77.780, 73.000], ["M9", 77.780, 75.000], ["M9", 77.780, 77.000], ["M9", 77.780, 79.000], ["M9", 77.780, 81.000], ["M9", 77.780, 83.000], ["M9", 77.780, 85.000], ["M9", 72.780, 65.000], ["M9", 72.780, 67.000], ["M9", 72.780, 69.000], ["M9", 72.780, 71.000], ["M9", 72.780, 73.000], ["M9", 72.780, 75.000], ["M9", 72.780, 77.000], ["M9", 72.780, 79.000], ["M9", 72.780, 81.000], ["M9", 72.780, 83.000], ["M9", 72.780, 85.000], ["M9", 67.780, 65.000], ["M9", 67.780, 67.000], ["M9", 67.780, 69.000], ["M9", 67.780, 71.000], ["M9", 67.780, 73.000], ["M9", 67.780, 75.000], ["M9", 67.780, 77.000], ["M9", 67.780, 79.000], ["M9", 67.780, 81.000], ["M9", 67.780, 83.000], ["M9", 67.780, 85.000], ["M9", 182.780, 65.000], ["M9", 182.780, 67.000], ["M9", 182.780, 69.000], ["M9", 182.780, 71.000], ["M9", 182.780, 73.000], ["M9", 182.780, 75.000], ["M9", 182.780, 77.000], ["M9", 182.780, 79.000], ["M9", 182.780, 81.000], ["M9", 182.780, 83.000], ["M9", 182.780, 85.000], ["M9", 177.780, 65.000], ["M9", 177.780, 67.000], ["M9", 177.780, 69.000], ["M9", 177.780, 71.000], ["M9", 177.780, 73.000], ["M9", 177.780, 75.000], ["M9", 177.780, 77.000], ["M9", 177.780, 79.000], ["M9", 177.780, 81.000], ["M9", 177.780, 83.000], ["M9", 177.780, 85.000], ["M9", 172.780, 65.000], ["M9", 172.780, 67.000], ["M9", 172.780, 69.000], ["M9", 172.780, 71.000], ["M9", 172.780, 73.000], ["M9", 172.780, 75.000], ["M9", 172.780, 77.000], ["M9", 172.780, 79.000], ["M9", 172.780, 81.000], ["M9", 172.780, 83.000], ["M9", 172.780, 85.000], ["M9", 167.780, 65.000], ["M9", 167.780, 67.000], ["M9", 167.780, 69.000], ["M9", 167.780, 71.000], ["M9", 167.780, 73.000], ["M9", 167.780, 75.000], ["M9", 167.780, 77.000], ["M9", 167.780, 79.000], ["M9", 167.780, 81.000], ["M9", 167.780, 83.000], ["M9", 167.780, 85.000], ["M9", 282.780, 65.000], ["M9", 282.780, 67.000], ["M9", 282.780, 69.000], ["M9", 282.780, 71.000], ["M9", 282.780, 73.000], ["M9", 282.780, 75.000], ["M9", 282.780, 77.000], ["M9", 282.780, 79.000], ["M9", 282.780, 81.000], ["M9", 282.780, 83.000], ["M9", 282.780, 85.000], ["M9", 277.780, 65.000], ["M9", 277.780, 67.000], ["M9", 277.780, 69.000], ["M9", 277.780, 71.000], ["M9", 277.780, 73.000], ["M9", 277.780, 75.000], ["M9", 277.780, 77.000], ["M9", 277.780, 79.000], ["M9", 277.780, 81.000], ["M9", 277.780, 83.000], ["M9", 277.780, 85.000], ["M9", 272.780, 65.000], ["M9", 272.780, 67.000], ["M9", 272.780, 69.000], ["M9", 272.780, 71.000], ["M9", 272.780, 73.000], ["M9", 272.780, 75.000], ["M9", 272.780, 77.000], ["M9", 272.780, 79.000], ["M9", 272.780, 81.000], ["M9", 272.780, 83.000], ["M9", 272.780, 85.000], ["M9", 267.780, 65.000], ["M9", 267.780, 67.000], ["M9", 267.780, 69.000], ["M9", 267.780, 71.000], ["M9", 267.780, 73.000], ["M9", 267.780, 75.000], ["M9", 267.780, 77.000], ["M9", 267.780, 79.000], ["M9", 267.780, 81.000], ["M9", 267.780, 83.000], ["M9", 267.780, 85.000], ["M9", 382.780, 65.000], ["M9", 382.780, 67.000], ["M9", 382.780, 69.000], ["M9", 382.780, 71.000], ["M9", 382.780, 73.000], ["M9", 382.780, 75.000], ["M9", 382.780, 77.000], ["M9", 382.780, 79.000], ["M9", 382.780, 81.000], ["M9", 382.780, 83.000], ["M9", 382.780, 85.000], ["M9", 377.780, 65.000], ["M9", 377.780, 67.000], ["M9", 377.780, 69.000], ["M9", 377.780, 71.000], ["M9", 377.780, 73.000], ["M9", 377.780, 75.000], ["M9", 377.780, 77.000], ["M9", 377.780, 79.000], ["M9", 377.780, 81.000], ["M9", 377.780, 83.000], ["M9", 377.780, 85.000], ["M9", 372.780, 65.000], ["M9", 372.780, 67.000], ["M9", 372.780, 69.000], ["M9", 372.780, 71.000], ["M9", 372.780, 73.000], ["M9", 372.780, 75.000], ["M9", 372.780, 77.000], ["M9", 372.780, 79.000], ["M9", 372.780, 81.000], ["M9", 372.780, 83.000], ["M9", 372.780, 85.000], ["M9", 367.780, 65.000], ["M9", 367.780, 67.000], ["M9", 367.780, 69.000], ["M9", 367.780, 71.000], ["M9", 367.780, 73.000], ["M9", 367.780, 75.000], ["M9", 367.780, 77.000], ["M9", 367.780, 79.000], ["M9", 367.780, 81.000], ["M9", 367.780, 83.000], ["M9", 367.780, 85.000], ["M9", 32.780, 115.000], ["M9", 32.780, 117.000], ["M9", 32.780, 119.000], ["M9", 32.780, 121.000], ["M9", 32.780, 123.000], ["M9", 32.780, 125.000], ["M9", 32.780, 127.000], ["M9", 32.780, 129.000], ["M9", 32.780, 131.000], ["M9", 32.780, 133.000], ["M9", 32.780, 135.000], ["M9", 27.780, 115.000], ["M9", 27.780, 117.000], ["M9", 27.780, 119.000], ["M9", 27.780, 121.000], ["M9", 27.780, 123.000], ["M9", 27.780, 125.000], ["M9", 27.780, 127.000], ["M9", 27.780, 129.000], ["M9", 27.780, 131.000], ["M9", 27.780, 133.000], ["M9", 27.780, 135.000], ["M9", 22.780, 115.000], ["M9", 22.780, 117.000], ["M9", 22.780, 119.000], ["M9", 22.780, 121.000], ["M9", 22.780, 123.000], ["M9", 22.780, 125.000], ["M9", 22.780, 127.000], ["M9", 22.780, 129.000], ["M9", 22.780, 131.000], ["M9", 22.780, 133.000], ["M9", 22.780, 135.000], ["M9", 17.780, 115.000], ["M9", 17.780, 117.000], ["M9", 17.780, 119.000], ["M9", 17.780, 121.000], ["M9", 17.780, 123.000], ["M9", 17.780, 125.000], ["M9", 17.780, 127.000], ["M9", 17.780, 129.000], ["M9", 17.780, 131.000], ["M9", 17.780, 133.000], ["M9", 17.780, 135.000], ["M9", 132.780, 115.000], ["M9", 132.780, 117.000], ["M9", 132.780, 119.000], ["M9", 132.780, 121.000], ["M9", 132.780, 123.000], ["M9", 132.780, 125.000], ["M9", 132.780, 127.000], ["M9", 132.780, 129.000], ["M9", 132.780, 131.000], ["M9", 132.780, 133.000], ["M9", 132.780, 135.000], ["M9", 127.780, 115.000], ["M9", 127.780, 117.000], ["M9", 127.780, 119.000], ["M9", 127.780, 121.000], ["M9", 127.780, 123.000], ["M9", 127.780, 125.000], ["M9", 127.780, 127.000], ["M9", 127.780, 129.000], ["M9", 127.780, 131.000], ["M9", 127.780, 133.000], ["M9", 127.780, 135.000], ["M9", 122.780, 115.000], ["M9", 122.780, 117.000], ["M9", 122.780, 119.000], ["M9", 122.780, 121.000], ["M9", 122.780, 123.000], ["M9", 122.780, 125.000], ["M9", 122.780, 127.000], ["M9", 122.780, 129.000], ["M9", 122.780, 131.000], ["M9", 122.780, 133.000], ["M9", 122.780, 135.000], ["M9", 117.780, 115.000], ["M9", 117.780, 117.000], ["M9", 117.780, 119.000], ["M9", 117.780, 121.000], ["M9", 117.780, 123.000], ["M9", 117.780, 125.000], ["M9", 117.780, 127.000], ["M9", 117.780, 129.000], ["M9", 117.780, 131.000], ["M9", 117.780, 133.000], ["M9", 117.780, 135.000], ["M9", 232.780, 115.000], ["M9", 232.780, 117.000], ["M9", 232.780, 119.000], ["M9", 232.780, 121.000], ["M9", 232.780, 123.000], ["M9", 232.780, 125.000], ["M9", 232.780, 127.000], ["M9", 232.780, 129.000], ["M9", 232.780, 131.000], ["M9", 232.780, 133.000], ["M9", 232.780, 135.000], ["M9", 227.780, 115.000], ["M9", 227.780, 117.000], ["M9", 227.780, 119.000], ["M9", 227.780, 121.000], ["M9", 227.780, 123.000], ["M9", 227.780, 125.000], ["M9", 227.780, 127.000], ["M9", 227.780, 129.000], ["M9", 227.780, 131.000], ["M9", 227.780, 133.000], ["M9", 227.780, 135.000], ["M9", 222.780, 115.000], ["M9", 222.780, 117.000], ["M9", 222.780, 119.000], ["M9", 222.780, 121.000], ["M9", 222.780, 123.000], ["M9", 222.780, 125.000], ["M9", 222.780, 127.000], ["M9", 222.780, 129.000], ["M9", 222.780, 131.000], ["M9", 222.780, 133.000], ["M9", 222.780, 135.000], ["M9", 217.780, 115.000], ["M9", 217.780, 117.000], ["M9", 217.780, 119.000], ["M9", 217.780, 121.000], ["M9", 217.780, 123.000], ["M9", 217.780, 125.000], ["M9", 217.780, 127.000], ["M9", 217.780, 129.000], ["M9", 217.780, 131.000], ["M9", 217.780, 133.000], ["M9", 217.780, 135.000], ["M9", 332.780, 115.000], ["M9", 332.780, 117.000], ["M9", 332.780, 119.000], ["M9", 332.780, 121.000], ["M9", 332.780, 123.000], ["M9", 332.780, 125.000], ["M9", 332.780, 127.000], ["M9", 332.780, 129.000], ["M9", 332.780, 131.000], ["M9", 332.780, 133.000], ["M9", 332.780, 135.000], ["M9", 327.780, 115.000], ["M9", 327.780, 117.000], ["M9", 327.780, 119.000], ["M9", 327.780, 121.000], ["M9", 327.780, 123.000], ["M9", 327.780, 125.000], ["M9", 327.780, 127.000], ["M9", 327.780, 129.000], ["M9", 327.780, 131.000], ["M9", 327.780, 133.000], ["M9", 327.780, 135.000], ["M9", 322.780, 115.000], ["M9", 322.780, 117.000], ["M9", 322.780, 119.000], ["M9", 322.780, 121.000], ["M9", 322.780, 123.000], ["M9", 322.780, 125.000], ["M9", 322.780, 127.000], ["M9", 322.780, 129.000], ["M9", 322.780, 131.000], ["M9", 322.780, 133.000], ["M9", 322.780, 135.000], ["M9", 317.780, 115.000], ["M9", 317.780, 117.000], ["M9", 317.780, 119.000], ["M9", 317.780, 121.000], ["M9", 317.780, 123.000], ["M9", 317.780, 125.000], ["M9", 317.780, 127.000], ["M9", 317.780, 129.000], ["M9", 317.780, 131.000], ["M9", 317.780, 133.000], ["M9", 317.780, 135.000], ["M9", 82.780, 165.000], ["M9", 82.780, 167.000], ["M9", 82.780, 169.000], ["M9", 82.780, 171.000], ["M9", 82.780, 173.000], ["M9", 82.780, 175.000], ["M9", 82.780, 177.000], ["M9", 82.780, 179.000], ["M9", 82.780, 181.000], ["M9", 82.780, 183.000], ["M9", 82.780, 185.000], ["M9", 77.780, 165.000], ["M9", 77.780, 167.000], ["M9", 77.780, 169.000], ["M9", 77.780, 171.000], ["M9", 77.780, 173.000], ["M9", 77.780, 175.000], ["M9", 77.780, 177.000], ["M9", 77.780, 179.000], ["M9", 77.780, 181.000], ["M9", 77.780, 183.000], ["M9", 77.780, 185.000], ["M9", 72.780, 165.000], ["M9", 72.780, 167.000], ["M9", 72.780, 169.000], ["M9", 72.780, 171.000], ["M9", 72.780, 173.000], ["M9", 72.780, 175.000], ["M9", 72.780, 177.000], ["M9", 72.780, 179.000], ["M9", 72.780, 181.000], ["M9", 72.780, 183.000], ["M9", 72.780, 185.000], ["M9", 67.780, 165.000], ["M9", 67.780, 167.000], ["M9", 67.780, 169.000], ["M9", 67.780, 171.000], ["M9", 67.780, 173.000], ["M9", 67.780, 175.000], ["M9", 67.780, 177.000], ["M9", 67.780, 179.000], ["M9", 67.780, 181.000], ["M9", 67.780, 183.000], ["M9", 67.780, 185.000], ["M9", 182.780, 165.000], ["M9", 182.780, 167.000], ["M9", 182.780, 169.000], ["M9", 182.780, 171.000], ["M9", 182.780, 173.000], ["M9", 182.780, 175.000], ["M9", 182.780, 177.000], ["M9", 182.780, 179.000], ["M9", 182.780, 181.000], ["M9", 182.780, 183.000], ["M9", 182.780, 185.000], ["M9", 177.780, 165.000], ["M9", 177.780, 167.000], ["M9", 177.780, 169.000], ["M9", 177.780, 171.000], ["M9", 177.780, 173.000], ["M9", 177.780, 175.000], ["M9", 177.780, 177.000], ["M9", 177.780, 179.000], ["M9", 177.780, 181.000], ["M9", 177.780, 183.000], ["M9", 177.780, 185.000], ["M9", 172.780, 165.000], ["M9", 172.780, 167.000], ["M9", 172.780, 169.000], ["M9", 172.780, 171.000], ["M9", 172.780, 173.000], ["M9", 172.780, 175.000], ["M9", 172.780, 177.000], ["M9", 172.780, 179.000], ["M9", 172.780, 181.000], ["M9", 172.780, 183.000], ["M9", 172.780, 185.000], ["M9", 167.780, 165.000], ["M9", 167.780, 167.000], ["M9", 167.780, 169.000], ["M9", 167.780, 171.000], ["M9", 167.780, 173.000], ["M9", 167.780, 175.000], ["M9", 167.780, 177.000], ["M9", 167.780, 179.000], ["M9", 167.780, 181.000], ["M9", 167.780, 183.000], ["M9", 167.780, 185.000], ["M9", 282.780, 165.000], ["M9", 282.780, 167.000], ["M9", 282.780, 169.000], ["M9", 282.780, 171.000], ["M9", 282.780, 173.000], ["M9", 282.780, 175.000], ["M9", 282.780, 177.000], ["M9", 282.780, 179.000], ["M9", 282.780, 181.000], ["M9", 282.780, 183.000], ["M9", 282.780, 185.000], ["M9", 277.780, 165.000], ["M9", 277.780, 167.000], ["M9", 277.780, 169.000], ["M9", 277.780, 171.000], ["M9", 277.780, 173.000], ["M9", 277.780, 175.000], ["M9", 277.780, 177.000], ["M9", 277.780, 179.000], ["M9", 277.780, 181.000], ["M9", 277.780, 183.000], ["M9", 277.780, 185.000], ["M9", 272.780, 165.000], ["M9", 272.780, 167.000], ["M9", 272.780, 169.000], ["M9", 272.780, 171.000], ["M9", 272.780, 173.000], ["M9", 272.780, 175.000], ["M9", 272.780, 177.000], ["M9", 272.780, 179.000], ["M9", 272.780, 181.000], ["M9", 272.780, 183.000], ["M9", 272.780, 185.000], ["M9", 267.780, 165.000], ["M9", 267.780, 167.000], ["M9", 267.780, 169.000], ["M9", 267.780, 171.000], ["M9", 267.780, 173.000], ["M9", 267.780, 175.000], ["M9", 267.780, 177.000], ["M9", 267.780, 179.000], ["M9", 267.780, 181.000], ["M9", 267.780, 183.000], ["M9", 267.780, 185.000], ["M9", 382.780, 165.000], ["M9", 382.780, 167.000], ["M9", 382.780, 169.000], ["M9", 382.780, 171.000], ["M9", 382.780, 173.000], ["M9", 382.780, 175.000], ["M9", 382.780, 177.000], ["M9", 382.780, 179.000], ["M9", 382.780, 181.000], ["M9", 382.780, 183.000], ["M9", 382.780, 185.000], ["M9", 377.780, 165.000], ["M9", 377.780, 167.000], ["M9", 377.780, 169.000], ["M9", 377.780, 171.000], ["M9", 377.780, 173.000], ["M9", 377.780, 175.000], ["M9", 377.780, 177.000], ["M9", 377.780, 179.000], ["M9", 377.780, 181.000], ["M9", 377.780, 183.000], ["M9", 377.780, 185.000], ["M9", 372.780, 165.000], ["M9", 372.780, 167.000], ["M9", 372.780, 169.000], ["M9", 372.780, 171.000], ["M9", 372.780, 173.000], ["M9", 372.780, 175.000], ["M9", 372.780, 177.000], ["M9", 372.780, 179.000], ["M9", 372.780, 181.000], ["M9", 372.780, 183.000], ["M9", 372.780, 185.000], ["M9", 367.780, 165.000], ["M9", 367.780, 167.000], ["M9", 367.780, 169.000], ["M9", 367.780, 171.000], ["M9", 367.780, 173.000], ["M9", 367.780, 175.000], ["M9", 367.780, 177.000], ["M9", 367.780, 179.000], ["M9", 367.780, 181.000], ["M9", 367.780, 183.000], ["M9", 367.780, 185.000]]
sources.VSS = [["M9", 80.280, 15.000], ["M9", 80.280, 17.000], ["M9", 80.280, 19.000], ["M9", 80.280, 21.000], ["M9", 80.280, 23.000], ["M9", 80.280, 25.000], ["M9", 80.280, 27.000], ["M9", 80.280, 29.000], ["M9", 80.280, 31.000], ["M9", 80.280, 33.000], ["M9", 80.280, 35.000], ["M9", 75.280, 15.000], ["M9", 75.280, 17.000], ["M9", 75.280, 19.000], ["M9", 75.280, 21.000], ["M9", 75.280, 23.000], ["M9", 75.280, 25.000], ["M9", 75.280, 27.000], ["M9", 75.280, 29.000], ["M9", 75.280, 31.000], ["M9", 75.280, 33.000], ["M9", 75.280, 35.000], ["M9", 70.280, 15.000], ["M9", 70.280, 17.000], ["M9", 70.280, 19.000], ["M9", 70.280, 21.000], ["M9", 70.280, 23.000], ["M9", 70.280, 25.000], ["M9", 70.280, 27.000], ["M9", 70.280, 29.000], ["M9", 70.280, 31.000], ["M9", 70.280, 33.000], ["M9", 70.280, 35.000], ["M9", 65.280, 15.000], ["M9", 65.280, 17.000], ["M9", 65.280, 19.000], ["M9", 65.280, 21.000], ["M9", 65.280, 23.000], ["M9", 65.280, 25.000], ["M9", 65.280, 27.000], ["M9", 65.280, 29.000], ["M9", 65.280, 31.000], ["M9", 65.280, 33.000], ["M9", 65.280, 35.000], ["M9", 180.280, 15.000], ["M9", 180.280, 17.000], ["M9", 180.280, 19.000], ["M9", 180.280, 21.000], ["M9", 180.280, 23.000], ["M9", 180.280, 25.000], ["M9", 180.280, 27.000], ["M9", 180.280, 29.000], ["M9", 180.280, 31.000], ["M9", 180.280, 33.000], ["M9", 180.280, 35.000], ["M9", 175.280, 15.000], ["M9", 175.280, 17.000], ["M9", 175.280, 19.000], ["M9", 175.280, 21.000], ["M9", 175.280, 23.000], ["M9", 175.280, 25.000], ["M9", 175.280, 27.000], ["M9", 175.280, 29.000], ["M9", 175.280, 31.000], ["M9", 175.280, 33.000], ["M9", 175.280, 35.000], ["M9", 170.280, 15.000], ["M9", 170.280, 17.000], ["M9", 170.280, 19.000], ["M9", 170.280, 21.000], ["M9", 170.280, 23.000], ["M9", 170.280, 25.000], ["M9", 170.280, 27.000], ["M9", 170.280, 29.000], ["M9", 170.280, 31.000], ["M9", 170.280, 33.000], ["M9", 170.280, 35.000], ["M9", 165.280, 15.000], ["M9", 165.280, 17.000], ["M9", 165.280, 19.000], ["M9", 165.280, 21.000], ["M9", 165.280, 23.000], ["M9", 165.280, 25.000], ["M9", 165.280, 27.000], ["M9", 165.280, 29.000], ["M9", 165.280, 31.000], ["M9", 165.280, 33.000], ["M9", 165.280, 35.000], ["M9", 280.280, 15.000], ["M9", 280.280, 17.000], ["M9", 280.280, 19.000], ["M9", 280.280, 21.000], ["M9", 280.280, 23.000], ["M9", 280.280, 25.000], ["M9", 280.280, 27.000], ["M9", 280.280, 29.000], ["M9", 280.280, 31.000], ["M9", 280.280, 33.000], ["M9", 280.280, 35.000], ["M9", 275.280, 15.000], ["M9", 275.280, 17.000], ["M9", 275.280, 19.000], ["M9", 275.280, 21.000], ["M9", 275.280, 23.000], ["M9", 275.280, 25.000], ["M9", 275.280, 27.000], ["M9", 275.280, 29.000], ["M9", 275.280, 31.000], ["M9", 275.280, 33.000], ["M9", 275.280, 35.000], ["M9", 270.280, 15.000], ["M9", 270.280, 17.000], ["M9", 270.280, 19.000], ["M9", 270.280, 21.000], ["M9", 270.280, 23.000], ["M9", 270.280, 25.000], ["M9", 270.280, 27.000], ["M9", 270.280, 29.000], ["M9", 270.280, 31.000], ["M9", 270.280, 33.000], ["M9", 270.280, 35.000], ["M9", 265.280, 15.000], ["M9", 265.280, 17.000], ["M9", 265.280, 19.000], ["M9", 265.280, 21.000], ["M9", 265.280, 23.000], ["M9", 265.280, 25.000], ["M9", 265.280, 27.000], ["M9", 265.280, 29.000], ["M9", 265.280, 31.000], ["M9", 265.280, 33.000], ["M9", 265.280, 35.000], ["M9", 380.280, 15.000], ["M9", 380.280, 17.000], ["M9", 380.280, 19.000], ["M9", 380.280, 21.000], ["M9", 380.280, 23.000], ["M9", 380.280, 25.000], ["M9", 380.280, 27.000], ["M9", 380.280, 29.000], ["M9", 380.280, 31.000], ["M9", 380.280, 33.000], ["M9", 380.280, 35.000], ["M9", 375.280, 15.000], ["M9", 375.280, 17.000], ["M9", 375.280, 19.000], ["M9", 375.280, 21.000], ["M9", 375.280, 23.000], ["M9", 375.280, 25.000], ["M9", 375.280, 27.000], ["M9", 375.280, 29.000], ["M9", 375.280, 31.000], ["M9", 375.280, 33.000], ["M9", 375.280, 35.000], ["M9", 370.280, 15.000], ["M9", 370.280, 17.000], ["M9", 370.280, 19.000], ["M9", 370.280, 21.000], ["M9", 370.280, 23.000], ["M9", 370.280, 25.000], ["M9", 370.280, 27.000], ["M9", 370.280, 29.000], ["M9", 370.280, 31.000], ["M9", 370.280, 33.000], ["M9", 370.280, 35.000], ["M9", 365.280, 15.000], ["M9", 365.280, 17.000], ["M9", 365.280, 19.000], ["M9", 365.280, 21.000], ["M9", 365.280, 23.000], ["M9", 365.280, 25.000], ["M9", 365.280, 27.000], ["M9", 365.280, 29.000], ["M9", 365.280, 31.000], ["M9", 365.280, 33.000], ["M9", 365.280, 35.000], ["M9", 30.280, 65.000], ["M9", 30.280, 67.000], ["M9", 30.280, 69.000], ["M9", 30.280, 71.000], ["M9", 30.280, 73.000], ["M9", 30.280, 75.000], ["M9", 30.280, 77.000], ["M9", 30.280, 79.000], ["M9", 30.280, 81.000], ["M9", 30.280, 83.000], ["M9", 30.280, 85.000], ["M9", 25.280, 65.000], ["M9", 25.280, 67.000], ["M9", 25.280, 69.000], ["M9", 25.280, 71.000], ["M9", 25.280, 73.000], ["M9", 25.280, 75.000], ["M9", 25.280, 77.000], ["M9", 25.280, 79.000], ["M9", 25.280, 81.000], ["M9", 25.280, 83.000], ["M9", 25.280, 85.000], ["M9", 20.280, 65.000], ["M9", 20.280, 67.000], ["M9", 20.280, 69.000], ["M9", 20.280, 71.000], ["M9", 20.280, 73.000], ["M9", 20.280, 75.000], ["M9", 20.280, 77.000], ["M9", 20.280, 79.000], ["M9", 20.280, 81.000], ["M9", 20.280, 83.000], ["M9", 20.280, 85.000], ["M9", 15.280, 65.000], ["M9", 15.280, 67.000], ["M9", 15.280, 69.000], ["M9", 15.280, 71.000], ["M9", 15.280, 73.000], ["M9", 15.280, 75.000], ["M9", 15.280, 77.000], ["M9", 15.280, 79.000], ["M9", 15.280, 81.000], ["M9", 15.280, 83.000], ["M9", 15.280, 85.000], ["M9", 130.280, 65.000], ["M9", 130.280, 67.000], ["M9", 130.280, 69.000], ["M9", 130.280, 71.000], ["M9", 130.280, 73.000], ["M9", 130.280, 75.000], ["M9", 130.280, 77.000], ["M9", 130.280, 79.000], ["M9", 130.280, 81.000], ["M9", 130.280, 83.000], ["M9", 130.280, 85.000], ["M9", 125.280, 65.000], ["M9", 125.280, 67.000], ["M9", 125.280, 69.000], ["M9", 125.280, 71.000], ["M9", 125.280, 73.000], ["M9", 125.280, 75.000], ["M9", 125.280, 77.000], ["M9", 125.280, 79.000], ["M9", 125.280, 81.000], ["M9", 125.280, 83.000], ["M9", 125.280, 85.000], ["M9", 120.280, 65.000], ["M9", 120.280, 67.000], ["M9", 120.280, 69.000], ["M9", 120.280, 71.000], ["M9", 120.280, 73.000], ["M9", 120.280, 75.000], ["M9", 120.280, 77.000], ["M9", 120.280, 79.000], ["M9", 120.280, 81.000], ["M9", 120.280, 83.000], ["M9", 120.280, 85.000], ["M9", 115.280, 65.000], ["M9", 115.280, 67.000], ["M9", 115.280, 69.000], ["M9", 115.280, 71.000], ["M9", 115.280, 73.000], ["M9", 115.280, 75.000], ["M9", 115.280, 77.000], ["M9", 115.280, 79.000], ["M9", 115.280, 81.000], ["M9", 115.280, 83.000], ["M9", 115.280, 85.000], ["M9", 230.280, 65.000], ["M9", 230.280, 67.000], ["M9", 230.280, 69.000], ["M9", 230.280, 71.000], ["M9", 230.280, 73.000], ["M9", 230.280, 75.000], ["M9", 230.280, 77.000], ["M9", 230.280, 79.000], ["M9", 230.280, 81.000], ["M9", 230.280, 83.000], ["M9", 230.280, 85.000], ["M9", 225.280, 65.000], ["M9", 225.280, 67.000], ["M9", 225.280, 69.000], ["M9", 225.280, 71.000], ["M9", 225.280, 73.000], ["M9", 225.280, 75.000], ["M9", 225.280, 77.000], ["M9", 225.280, 79.000], ["M9", 225.280, 81.000], ["M9", 225.280, 83.000], ["M9", 225.280, 85.000], ["M9", 220.280, 65.000], ["M9", 220.280, 67.000], ["M9", 220.280, 69.000], ["M9", 220.280, 71.000], ["M9", 220.280, 73.000], ["M9", 220.280, 75.000], ["M9", 220.280, 77.000], ["M9", 220.280, 79.000], ["M9", 220.280, 81.000], ["M9", 220.280, 83.000], ["M9", 220.280, 85.000], ["M9", 215.280, 65.000], ["M9", 215.280, 67.000], ["M9", 215.280, 69.000], ["M9", 215.280, 71.000], ["M9", 215.280, 73.000], ["M9", 215.280, 75.000], ["M9", 215.280, 77.000], ["M9", 215.280, 79.000], ["M9", 215.280, 81.000], ["M9", 215.280, 83.000], ["M9", 215.280, 85.000], ["M9", 330.280, 65.000], ["M9", 330.280, 67.000], ["M9", 330.280, 69.000], ["M9", 330.280, 71.000], ["M9", 330.280, 73.000], ["M9", 330.280, 75.000], ["M9", 330.280, 77.000], ["M9", 330.280, 79.000], ["M9", 330.280, 81.000], ["M9", 330.280, 83.000], ["M9", 330.280, 85.000], ["M9", 325.280, 65.000], ["M9", 325.280, 67.000], ["M9", 325.280, 69.000], ["M9", 325.280, 71.000], ["M9", 325.280, 73.000], ["M9", 325.280, 75.000], ["M9", 325.280, 77.000], ["M9", 325.280, 79.000], ["M9", 325.280, 81.000], ["M9", 325.280, 83.000], ["M9", 325.280, 85.000], ["M9", 320.280, 65.000], ["M9", 320.280, 67.000], ["M9", 320.280, 69.000], ["M9", 320.280, 71.000], ["M9", 320.280, 73.000], ["M9", 320.280, 75.000], ["M9", 320.280, 77.000], ["M9", 320.280, 79.000], ["M9", 320.280, 81.000], ["M9", 320.280, 83.000], ["M9", 320.280, 85.000], ["M9", 315.280, 65.000], ["M9", 315.280, 67.000], ["M9", 315.280, 69.000], ["M9", 315.280, 71.000], ["M9", 315.280, 73.000], ["M9", 315.280, 75.000], ["M9", 315.280, 77.000], ["M9", 315.280, 79.000], ["M9", 315.280, 81.000], ["M9", 315.280, 83.000], ["M9", 315.280, 85.000], ["M9", 80.280, 115.000], ["M9", 80.280, 117.000], ["M9", 80.280, 119.000], ["M9", 80.280, 121.000], ["M9", 80.280, 123.000], ["M9", 80.280, 125.000], ["M9", 80.280, 127.000], ["M9", 80.280, 129.000], ["M9", 80.280, 131.000], ["M9", 80.280, 133.000], ["M9", 80.280, 135.000], ["M9", 75.280, 115.000], ["M9", 75.280, 117.000], ["M9", 75.280, 119.000], ["M9", 75.280, 121.000], ["M9", 75.280, 123.000], ["M9", 75.280, 125.000], ["M9", 75.280, 127.000], ["M9", 75.280, 129.000], ["M9", 75.280, 131.000], ["M9", 75.280, 133.000], ["M9", 75.280, 135.000], ["M9", 70.280, 115.000], ["M9", 70.280, 117.000], ["M9", 70.280, 119.000], ["M9", 70.280, 121.000], ["M9", 70.280, 123.000], ["M9", 70.280, 125.000], ["M9", 70.280, 127.000], ["M9", 70.280, 129.000], ["M9", 70.280, 131.000], ["M9", 70.280, 133.000], ["M9", 70.280, 135.000], ["M9", 65.280, 115.000], ["M9", 65.280, 117.000], ["M9", 65.280, 119.000], ["M9", 65.280, 121.000], ["M9", 65.280, 123.000], ["M9", 65.280, 125.000], ["M9", 65.280, 127.000], ["M9", 65.280, 129.000], ["M9", 65.280, 131.000], ["M9", 65.280, 133.000], ["M9", 65.280, 135.000], ["M9", 180.280, 115.000], ["M9", 180.280, 117.000], ["M9", 180.280, 119.000], ["M9", 180.280, 121.000], ["M9", 180.280, 123.000], ["M9", 180.280, 125.000], ["M9", 180.280, 127.000], ["M9", 180.280, 129.000], ["M9", 180.280, 131.000], ["M9", 180.280, 133.000], ["M9", 180.280, 135.000], ["M9", 175.280, 115.000], ["M9", 175.280, 117.000], ["M9", 175.280, 119.000], ["M9", 175.280, 121.000], ["M9", 175.280, 123.000], ["M9", 175.280, 125.000], ["M9", 175.280, 127.000], ["M9", 175.280, 129.000], ["M9", 175.280, 131.000], ["M9", 175.280, 133.000], ["M9", 175.280, 135.000], ["M9", 170.280, 115.000], ["M9", 170.280, 117.000], ["M9", 170.280, 119.000], ["M9", 170.280, 121.000], ["M9", 170.280, 123.000], ["M9", 170.280, 125.000], ["M9", 170.280, 127.000], ["M9", 170.280, 129.000], ["M9", 170.280, 131.000], ["M9", 170.280, 133.000], ["M9", 170.280, 135.000], ["M9", 165.280, 115.000], ["M9", 165.280, 117.000], ["M9", 165.280, 119.000], ["M9", 165.280, 121.000], ["M9", 165.280, 123.000], ["M9", 165.280, 125.000], ["M9", 165.280, 127.000], ["M9", 165.280, 129.000], ["M9", 165.280, 131.000], ["M9", 165.280, 133.000], ["M9", 165.280, 135.000], ["M9", 280.280, 115.000], ["M9", 280.280, 117.000], ["M9", 280.280, 119.000], ["M9", 280.280, 121.000], ["M9", 280.280, 123.000], ["M9", 280.280, 125.000], ["M9", 280.280, 127.000], ["M9", 280.280, 129.000], ["M9", 280.280, 131.000], ["M9", 280.280, 133.000], ["M9", 280.280, 135.000], ["M9", 275.280, 115.000], ["M9", 275.280, 117.000], ["M9", 275.280, 119.000], ["M9", 275.280, 121.000], ["M9", 275.280, 123.000], ["M9", 275.280, 125.000], ["M9", 275.280, 127.000], ["M9", 275.280, 129.000], ["M9", 275.280, 131.000], ["M9", 275.280, 133.000], ["M9", 275.280, 135.000], ["M9", 270.280, 115.000], ["M9", 270.280, 117.000], ["M9", 270.280, 119.000], ["M9", 270.280, 121.000], ["M9", 270.280, 123.000], ["M9", 270.280, 125.000], ["M9", 270.280, 127.000], ["M9", 270.280, 129.000], ["M9", 270.280, 131.000], ["M9", 270.280, 133.000], ["M9", 270.280, 135.000], ["M9", 265.280, 115.000], ["M9", 265.280, 117.000], ["M9", 265.280, 119.000], ["M9", 265.280, 121.000], ["M9", 265.280, 123.000], ["M9", 265.280, 125.000], ["M9", 265.280, 127.000], ["M9", 265.280, 129.000], ["M9", 265.280, 131.000], ["M9", 265.280, 133.000], ["M9", 265.280, 135.000], ["M9", 380.280, 115.000], ["M9", 380.280, 117.000], ["M9", 380.280, 119.000], ["M9", 380.280, 121.000], ["M9", 380.280, 123.000], ["M9", 380.280, 125.000], ["M9", 380.280, 127.000], ["M9", 380.280, 129.000], ["M9", 380.280, 131.000], ["M9", 380.280, 133.000], ["M9", 380.280, 135.000], ["M9", 375.280, 115.000], ["M9", 375.280, 117.000], ["M9", 375.280, 119.000], ["M9", 375.280, 121.000], ["M9", 375.280, 123.000], ["M9", 375.280, 125.000], ["M9", 375.280, 127.000], ["M9", 375.280, 129.000], ["M9", 375.280, 131.000], ["M9", 375.280, 133.000], ["M9", 375.280, 135.000], ["M9", 370.280, 115.000], ["M9", 370.280, 117.000], ["M9", 370.280, 119.000], ["M9", 370.280, 121.000], ["M9", 370.280, 123.000], ["M9", 370.280, 125.000], ["M9", 370.280, 127.000], ["M9", 370.280, 129.000], ["M9", 370.280, 131.000], ["M9", 370.280, 133.000], ["M9", 370.280, 135.000], ["M9", 365.280, 115.000], ["M9", 365.280, 117.000], ["M9", 365.280, 119.000], ["M9", 365.280, 121.000], ["M9", 365.280, 123.000], ["M9", 365.280, 125.000], ["M9", 365.280, 127.000], ["M9", 365.280, 129.000], ["M9", 365.280, 131.000], ["M9", 365.280, 133.000], ["M9", 365.280, 135.000], ["M9", 30.280, 165.000], ["M9", 30.280, 167.000], ["M9", 30.280, 169.000], ["M9", 30.280, 171.000], ["M9", 30.280, 173.000], ["M9", 30.280, 175.000], ["M9", 30.280, 177.000], ["M9", 30.280, 179.000], ["M9", 30.280, 181.000], ["M9", 30.280, 183.000], ["M9", 30.280, 185.000], ["M9", 25.280, 165.000], ["M9", 25.280, 167.000], ["M9", 25.280, 169.000], ["M9", 25.280, 171.000], ["M9", 25.280, 173.000], ["M9", 25.280, 175.000], ["M9", 25.280, 177.000], ["M9", 25.280, 179.000], ["M9", 25.280, 181.000], ["M9", 25.280, 183.000], ["M9", 25.280, 185.000], ["M9", 20.280, 165.000], ["M9", 20.280, 167.000], ["M9", 20.280, 169.000], ["M9", 20.280, 171.000], ["M9", 20.280, 173.000], ["M9", 20.280, 175.000], ["M9", 20.280, 177.000], ["M9", 20.280, 179.000], ["M9", 20.280, 181.000], ["M9", 20.280, 183.000], ["M9", 20.280, 185.000], ["M9", 15.280, 165.000], ["M9", 15.280, 167.000], ["M9", 15.280, 169.000], ["M9", 15.280, 171.000], ["M9", 15.280, 173.000], ["M9", 15.280, 175.000], ["M9", 15.280, 177.000], ["M9", 15.280, 179.000], ["M9", 15.280, 181.000], ["M9", 15.280, 183.000], ["M9", 15.280, 185.000], ["M9", 130.280, 165.000], ["M9", 130.280, 167.000], ["M9", 130.280, 169.000], ["M9", 130.280, 171.000], ["M9", 130.280, 173.000], ["M9", 130.280, 175.000], ["M9", 130.280, 177.000], ["M9", 130.280, 179.000], ["M9", 130.280, 181.000], ["M9", 130.280, 183.000], ["M9", 130.280, 185.000], ["M9", 125.280, 165.000], ["M9", 125.280, 167.000], ["M9", 125.280, 169.000], ["M9", 125.280, 171.000], ["M9", 125.280, 173.000], ["M9", 125.280, 175.000], ["M9", 125.280, 177.000], ["M9", 125.280, 179.000], ["M9", 125.280, 181.000], ["M9", 125.280, 183.000], ["M9", 125.280, 185.000], ["M9", 120.280, 165.000], ["M9", 120.280, 167.000], ["M9", 120.280, 169.000], ["M9", 120.280, 171.000], ["M9", 120.280, 173.000], ["M9", 120.280, 175.000], ["M9", 120.280, 177.000], ["M9", 120.280, 179.000], ["M9", 120.280, 181.000], ["M9", 120.280, 183.000], ["M9", 120.280, 185.000], ["M9", 115.280, 165.000], ["M9", 115.280, 167.000], ["M9", 115.280, 169.000], ["M9", 115.280, 171.000], ["M9", 115.280, 173.000], ["M9", 115.280, 175.000], ["M9", 115.280, 177.000], ["M9", 115.280, 179.000], ["M9", 115.280, 181.000], ["M9", 115.280, 183.000], ["M9", 115.280, 185.000], ["M9", 230.280, 165.000], ["M9", 230.280, 167.000], ["M9", 230.280, 169.000], ["M9", 230.280, 171.000], ["M9", 230.280, 173.000], ["M9", 230.280, 175.000], ["M9", 230.280, 177.000], ["M9", 230.280, 179.000], ["M9", 230.280, 181.000], ["M9", 230.280, 183.000], ["M9", 230.280, 185.000], ["M9", 225.280, 165.000], ["M9", 225.280, 167.000], ["M9", 225.280, 169.000], ["M9", 225.280, 171.000], ["M9", 225.280, 173.000], ["M9", 225.280, 175.000], ["M9", 225.280, 177.000], ["M9", 225.280, 179.000], ["M9", 225.280, 181.000], ["M9", 225.280, 183.000], ["M9", 225.280, 185.000], ["M9", 220.280, 165.000], ["M9", 220.280, 167.000], ["M9", 220.280, 169.000], ["M9", 220.280, 171.000], ["M9", 220.280, 173.000], ["M9", 220.280, 175.000], ["M9", 220.280, 177.000], ["M9", 220.280, 179.000], ["M9", 220.280, 181.000], ["M9", 220.280, 183.000], ["M9", 220.280, 185.000], ["M9", 215.280, 165.000], ["M9", 215.280, 167.000], ["M9", 215.280, 169.000], ["M9", 215.280, 171.000], ["M9", 215.280, 173.000], ["M9", 215.280, 175.000], ["M9", 215.280, 177.000], ["M9", 215.280, 179.000], ["M9", 215.280, 181.000], ["M9", 215.280, 183.000], ["M9", 215.280, 185.000], ["M9", 330.280, 165.000], ["M9", 330.280, 167.000], ["M9", 330.280, 169.000], ["M9", 330.280, 171.000], ["M9", 330.280, 173.000], ["M9", 330.280, 175.000], ["M9", 330.280, 177.000], ["M9", 330.280, 179.000], ["M9", 330.280, 181.000], ["M9", 330.280, 183.000], ["M9", 330.280, 185.000], ["M9", 325.280, 165.000], ["M9", 325.280, 167.000], ["M9", 325.280, 169.000], ["M9", 325.280, 171.000], ["M9", 325.280, 173.000], ["M9", 325.280, 175.000], ["M9", 325.280, 177.000], ["M9", 325.280, 179.000], ["M9", 325.280, 181.000], ["M9", 325.280, 183.000], ["M9", 325.280, 185.000], ["M9", 320.280, 165.000], ["M9", 320.280, 167.000], ["M9", 320.280, 169.000], ["M9", 320.280, 171.000], ["M9", 320.280, 173.000], ["M9", 320.280, 175.000], ["M9", 320.280, 177.000], ["M9", 320.280, 179.000], ["M9", 320.280, 181.000], ["M9", 320.280, 183.000], ["M9", 320.280, 185.000], ["M9", 315.280, 165.000], ["M9", 315.280, 167.000], ["M9", 315.280, 169.000], ["M9", 315.280, 171.000], ["M9", 315.280, 173.000], ["M9", 315.280, 175.000], ["M9", 315.280, 177.000], ["M9", 315.280, 179.000], ["M9", 315.280, 181.000], ["M9", 315.280, 183.000], ["M9", 315.280, 185.000]]
