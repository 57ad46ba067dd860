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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, the clock gates' test enables joined to scan_en there, and the chains stitched after global placement"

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
