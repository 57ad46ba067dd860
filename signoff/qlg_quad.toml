include = "signoff/qlg_quad.limits.toml"
design = "designs/qlg_quad.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[files]
synth = "build/qlg_quad/synth.v"
odb = "build/qlg_quad/final.odb"
gds = "build/qlg_quad/final.gds"

# one SDC for both modes, switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/qlg_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qlg_quad.sdc"]

# Power and IR are judged over the bench's full-load stream, which the
# workload run marks with its power_from_ns and power_to_ns figures.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, the clock gates' test enables joined to scan_en there, and the chains stitched after global placement"

# structure
[[allow]]
what = "constant_output"
names = ["lod_data[30]", "lod_data[31]", "lod_data[32]", "lod_data[33]", "lod_data[34]", "lod_data[35]", "lod_data[36]", "lod_data[37]", "lod_data[38]", "lod_data[39]", "lod_data[40]", "lod_data[41]", "lod_data[42]", "lod_data[43]", "lod_data[44]", "lod_data[45]", "lod_data[46]", "lod_data[47]", "lod_data[48]", "lod_data[49]", "lod_data[50]", "lod_data[51]", "lod_data[52]", "lod_data[53]", "lod_data[54]", "lod_data[55]", "lod_data[56]", "lod_data[57]", "lod_data[58]", "lod_data[59]", "lod_data[60]", "lod_data[61]", "lod_data[62]", "lod_data[63]"]
reason = "the reserved LOD fields are zero"

[[allow]]
what = "unread_input"
names = ["op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]", "op_data[40]", "op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[84]", "op_data[85]", "op_data[86]", "op_data[87]", "op_data[88]", "op_data[89]", "op_data[90]", "op_data[91]", "test_mode"]
reason = "op_data[44:32] is the reserved field of the operation word and op_data[91:84] the quad mask, which only the top's dispatch reads; the partition's clock gates open on scan_en and its reset arrives synchronized from the top, so test_mode has nothing to bypass here"

# port budgets
# Every transfer with the top is registered on both sides. The top's side
# crosses a 12 um channel to the farthest column and gets 60% of the period;
# the partition's boundary registers sit at their pins and get the rest.
[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

# scan enable and test mode settle between shift and capture
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

# scan data, half the period on each side
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
