# Floorplan stage: netlist, die, macros, pins, scan flops

source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

source $::env(FLOW_DIR)/$::env(DESIGN)/floorplan.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(RESULTS)/2_floorplan.odb
