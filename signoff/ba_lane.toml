include = "signoff/ba_lane.limits.toml"
design = "designs/ba_lane.json"

[files]
synth = "build/ba_lane/synth.v"
def = "build/ba_lane/6_final.def"
gds = "build/ba_lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/ba_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ba_lane.shift.sdc"]

# Macros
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
