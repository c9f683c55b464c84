# The top after the functional ECO of release 1.2: release 1.1's routed top
# with OVERFLOW_FIRST added (eco/overflow_first.patch)
include = "signoff/camden_ba.limits.toml"
name = "camden_ba_eco"
design = "$eco/src/design.json"

[vars]
eco = "build/eco"

[files]
synth = "$eco/top/synth.v"
def = "$eco/layout/camden_ba/6_final.def"
gds = "$eco/layout/camden_ba/6_final.gds"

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
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0, "u_parser/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the chains then reach each partition's scan_in through the top's own flops and lock-up latches, and a partition reads scan_in only while scan_en is high"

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

# Crossings
# Reset synchronisers of both domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the raw core reset clears both stages of the top's core reset synchroniser, which releases it on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.stage1", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "the raw fabric reset clears both stages of the fabric reset synchroniser, which releases it on fabric_clk"

# Each half of the bridge sees the other domain's raw reset
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_bridge_fabric.u_sync.stage1"]
modes = ["func"]
reason = "the fabric half of the bridge takes the core reset through a two-flop synchroniser and stays idle while it is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_bridge_core.u_sync.stage1"]
modes = ["func"]
reason = "the core half of the bridge takes the fabric reset through a two-flop synchroniser and captures nothing while it is asserted"

# The partitions take the raw reset into synchronisers of their own, which
# their own sign-off lists
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_parser.core_rst_n", "u_lane*.core_rst_n"]
modes = ["func"]
reason = "each partition releases the core reset through its own reset synchroniser"

# The assertion also passes through each synchroniser's asynchronous clear
# into the synchronous resets behind it, which the reset scheme does not take.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_scatter.*", "u_merge.*", "u_regs.*", "u_bridge_core.*", "u_parser.tag_ready", "u_lane*.drain_ready"]
modes = ["func"]
reason = "the top's core-domain registers behind u_core_reset, and the partitions' ready inputs that its reset gates, take the core reset through the second stage's clear, which is held for at least 20 core_clk cycles, so a register that misses the first edge is cleared on the next, and they leave reset on the second stage's release on core_clk"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb.*", "u_bridge_fabric.*"]
modes = ["func"]
reason = "the AHB slave and the fabric half of the bridge, behind u_fabric_reset, take the fabric reset through the second stage's clear, which is held for at least 8 fabric_clk cycles, so a register that misses the first edge is cleared on the next, and they leave reset on the second stage's release on fabric_clk"

# Test mode hands both raw resets past their synchronisers to every register.
# Shift is not searched for crossings today, so this entry matches nothing yet.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the resets directly and holds them still while the chains shift"

# Register bridge and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.request", "u_bridge_core.acknowledge", "u_regs.irq_level"]
reason = "request and acknowledge levels of the four-phase handshake, and the interrupt level, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.request_address", "u_bridge_fabric.request_write", "u_bridge_fabric.request_data"]
reason = "held stable while the request is high, and captured in the core domain only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_data"]
reason = "held stable while the acknowledge is high, and loaded into hrdata only on the synchronised acknowledge"

# Scan lock-up latches and unread inputs
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that passes from one partition or clock to the next has a lock-up latch, added with the chains after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave accepts and ignores the burst and protection signals, and takes a transfer on htrans[1] alone, so SEQ and NONSEQ are alike and BUSY is idle"

# The ECO against release 1.1's routed top
[frozen]
start = "build/camden_ba/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_regs.u_overflow_first.*",
    # the AHB slave's old cells that fed only the moved register pins
    "_24909_", "_24921_", "_24903_", "_23869_", "_23870_", "_23871_",
    "_24904_", "_23874_", "_23875_", "_23876_", "_24907_", "_24922_",
    "_17773_", "_23208_", "_23207_", "_24902_", "rebuffer13291", "load_slew15780",
    "rebuffer5614", "_24873_", "_17772_", "_17715_", "_24901_", "_23868_",
    "_24870_", "_24872_", "_17771_", "_17709_", "_17713_", "_23867_",
    "_17770_", "_24869_", "_24871_", "_17714_", "_17691_", "_17711_",
    "_17712_", "_17689_", "_17690_", "_17710_"]
reason = "u_regs.u_overflow_first.* are the new cells of OVERFLOW_FIRST: its seven scan flops and their clock gate, which joins the clock tree on the trunk into the drop registers' leaf buffers, the gates of their load, clear and read logic, the isolation buffers that take the new loads off existing nets, and the buffers of their slew repair. The cells listed by name are the old cells of the AHB slave's fan-in cones that read the address, deleted because they drove nothing else once the cones were rebuilt (u_ahb.eco_*) so that the decode also sends 0x038 to the core side."

# Goals derived from the new logic's cones (doc/plan.rst, The ECO of release 1.2,
# and its release 1.2.1 subsection)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 990

[[goal]]
figure = "cells_removed"
max = 96

[[goal]]
figure = "nets_rerouted"
max = 1116

# Release 1.2.1: the partitions set the block's setup margin, as in 1.1
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0387
