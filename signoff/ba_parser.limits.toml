# Parser partition (ba_parser), placed once in camden_ba.
# Port budgets of this partition follow the implementation and are not held here.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling, twice the 18,000-cell estimate

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the specification's 52% utilisation, from the frozen RTL's routed
# parser: 2,448 um2 of cells over 0.52 (80.46 x 58.86 um)
[[goal]]
figure = "die_area_um2"
max = 4736
