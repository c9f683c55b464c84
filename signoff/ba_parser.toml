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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
