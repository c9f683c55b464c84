# Placement stage: global placement, scan chains, placement again

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(RESULTS)/2_power.odb
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/scan.tcl

# scan_en is left to its own tree, which is built by location after stitching
set_dont_touch [get_nets scan_en]

# Guides, and the routing capacity that routability-driven placement reads
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/regions.tcl]} {
    source $::env(FLOW_DIR)/$::env(DESIGN)/regions.tcl
}
set routability {}
if {$::env(PLACE_ROUTABILITY)} {
    source $::env(FLOW_DIR)/common/route_settings.tcl
    set routability -routability_driven
}

set density $::env(PLACE_DENSITY)
global_placement -timing_driven {*}$routability -density $density -pad_left 1 -pad_right 1
write_db $::env(RESULTS)/3_1_global_place.odb

source $::env(FLOW_DIR)/common/scan_stitch.tcl
unset_dont_touch [get_nets scan_en]
source $::env(FLOW_DIR)/common/scan_enable_tree.tcl
global_placement -incremental -timing_driven {*}$routability -density $density -pad_left 1 -pad_right 1

# Every endpoint, the scan ports included, must be constrained and clocked
if {![check_setup -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers after scan stitching"
}

# Placement guides steer global placement only. Repair buffers join no
# guide, and with the guides in place they would be pushed out of every
# guided box, often through a channel's mouth and back.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Timing repair on the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup
estimate_parasitics -placement

# Supplies of the scan, enable-tree and repair buffers added since the grid
global_connect

# Reports
set report $::env(RESULTS)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area
foreach flavour {R L SL} {
    puts "cells of flavour $flavour: [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavour"]]"
}

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
