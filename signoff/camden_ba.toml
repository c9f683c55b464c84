include = "signoff/camden_ba.limits.toml"
design = "design.json"

[files]
synth = "build/camden_ba/synth.v"
def = "build/camden_ba/6_final.def"
gds = "build/camden_ba/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/camden_ba.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/camden_ba.shift.sdc"]

# Hardened partitions
[[macro]]
name = "ba_parser"
lef = "build/ba_parser/views/ba_parser.lef"
gds = "build/ba_parser/6_final.gds"
lib = { slow = "build/ba_parser/views/ba_parser_SS.lib", typical = "build/ba_parser/views/ba_parser_TT.lib", fast = "build/ba_parser/views/ba_parser_FF.lib" }

[[macro]]
name = "ba_lane"
lef = "build/ba_lane/views/ba_lane.lef"
gds = "build/ba_lane/6_final.gds"
lib = { slow = "build/ba_lane/views/ba_lane_SS.lib", typical = "build/ba_lane/views/ba_lane_TT.lib", fast = "build/ba_lane/views/ba_lane_FF.lib" }

# Memories inside the lanes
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

# Port budgets that the specification leaves to the implementation: the scan
# ports, and every port in scan shift mode, where the functional budgets stay
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ingress_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["egress_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
