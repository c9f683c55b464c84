# Timing set-up: the level's constraints (clocks, OCV, uncertainty) and wire values

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/timing.tcl]} {
    source $::env(FLOW_DIR)/$::env(DESIGN)/timing.tcl
}

# Cells that the resizer must not pick. SLVT stays out, as in synthesis,
# which keeps its share far under the limit of 35% of cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
