# Camden-BA top level: the hub, the AHB-Lite registers and the core clock tree,
# with one ba_parser and four ba_lane partitions as hardened blocks.
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling, twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained ingress rate on the bench workload, as a share of one beat a cycle
[[goal]]
figure = "bench_throughput_pct"
min = 90

# Outline of the strip with the lanes and the parser at their utilisation
# outlines and the channels as built (616.5 x 111.24 um)
[[goal]]
figure = "die_area_um2"
max = 68580
