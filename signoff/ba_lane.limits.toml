# Lane partition (ba_lane), placed four times in camden_ba.
# Port budgets of this partition follow the implementation and are not held here.
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling, twice the 20,000-cell estimate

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

# Outline at the specification's 54% utilisation, from the frozen RTL's routed
# lane: 6,086 um2 of macros plus 3,859 um2 of cells over 0.54, at the strip's
# 111.24 um height (119.38 x 111.24 um)
[[goal]]
figure = "die_area_um2"
max = 13280
