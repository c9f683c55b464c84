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
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the raw reset clears both stages of the parser's reset synchroniser, which releases it on core_clk"

# The assertion also passes through the second stage's asynchronous clear
# into the synchronous resets behind it, which the reset scheme does not take.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_ingress.*", "u_framing.*", "u_offsets.*", "u_tagger.*", "u_tag.*"]
modes = ["func"]
reason = "the parser's own registers behind u_reset_sync take the reset through the second stage's clear, which is held for at least 20 core_clk cycles, so a register that misses the first edge is cleared on the next, and they leave reset on the second stage's release on core_clk"

# Test mode hands the raw reset past the synchroniser to every register. Shift
# is not searched for crossings today, so this entry matches nothing yet.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset directly and holds it still while the chains shift"
