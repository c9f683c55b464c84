include = "signoff/ba_parser.limits.toml"
design = "designs/ba_parser.json"

[files]
synth = "build/ba_parser/synth.v"
def = "build/ba_parser/6_final.def"
gds = "build/ba_parser/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/ba_parser.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ba_parser.shift.sdc"]

# Memories of the lanes, which the top's testbench simulates around the parser
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets, drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ingress_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["tag_*"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
