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

# Port budgets, drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scatter_*", "drain_*", "cfg_*", "status_overflow"]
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
reason = "the raw reset clears both stages of the lane's reset synchroniser, which releases it on core_clk"

# The assertion also passes through the second stage's asynchronous clear
# into the synchronous resets behind it, which the reset scheme does not take.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_input.*", "u_feature_table.*", "u_address.*", "g_bank*.u_queue.*", "u_lengths_fifo.*", "u_drain.*"]
modes = ["func"]
reason = "the lane's own registers behind u_reset_sync take the reset through the second stage's clear, which is held for at least 20 core_clk cycles, so a register that misses the first edge is cleared on the next, and they leave reset on the second stage's release on core_clk"

# Test mode hands the raw reset past the synchroniser to every register. Shift
# is not searched for crossings today, so this entry matches nothing yet.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset directly and holds it still while the chains shift"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_base[0]", "cfg_base[1]"]
reason = "a feature's base is a multiple of 4 entries, so the FEATURE register's base bits 1:0 read as zero and the lane ignores them"

# The lane's own reset test: scatter_ready and drain_valid stay low in reset,
# scatter_ready until the second core_clk edge after release, and the first
# beats pass after it
[[extra_bench]]
top = "lane_reset_tb"
files = ["tests/lane/lane_reset_tb.sv"]
plusargs = ["+seed=1"]
