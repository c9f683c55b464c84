# Top clock tree stage: the H-tree, the top's leaf trees, repair at SS and FF

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/camden_ba/views.tcl
read_db $::env(RESULTS)/3_place.odb
source $::env(FLOW_DIR)/common/timing.tcl

# Port buffers and legal placement
buffer_ports -inputs -outputs
detailed_placement
set_opt_config -keep_port_buffers 1 -close_reachable 1

# H-tree
# Its buffers are legalised next to the points that the script gives and
# then held there
source $::env(FLOW_DIR)/camden_ba/htree.tcl
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match htree_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts [format "htree: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Leaf trees
# The builder balances the branches behind clock gates against the free ones
# only inside one clock's tree, and a tree built from core_clk's pin would
# buffer the H-tree again. For the build, core_clk is therefore defined at
# the two leaf roots instead of its pin, which leaves the H-tree outside
# every tree. fabric_clk keeps its pin and gets its local tree in the same
# build. The constraints are read again once the trees stand.
set core_period [get_property [get_clocks core_clk] period]
delete_clock [get_clocks core_clk]
dict for {name root} $htree_leaf_roots {
    create_clock -name $name -period $core_period [get_pins $root/Y]
}

# Leaf flavour
# The hub's and the AHB region's registers sit mostly behind clock gates,
# and in RVT their leaf trees clocked them about 50 ps after the lanes'
# registers, which then set the skew across partitions and the ports'
# budgets. The leaf buffers and the gates are LVT, as in the lane.
set leaf_vt L
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG*_ASAP7_75t_R $master]} {
        replace_cell [get_cells [$inst getName]] [regsub {_R$} $master "_$leaf_vt"]
    }
}
set leaf_buffers [lmap size {4 6f 8 12f 16f 24} { string cat BUFx $size _ASAP7_75t_ $leaf_vt }]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_$leaf_vt \
    -buf_list $leaf_buffers \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew 60 \
    -sink_clustering_size 64
delete_clock [get_clocks [dict keys $htree_leaf_roots]]
report_cts -out_file $::env(RESULTS)/4_cts_tree.rpt

# A clock gate with a few registers can be left with no buffer below it,
# which signoff does not count as a built tree
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set name [$net getName]
        set label [string map {/ _ . _ \\ "" \[ _ \] _} $name]
        puts "clock gate net $name: [expr {[$net getITermCount] - 1}] loads and no tree, buffered"
        insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_$leaf_vt -buffer_name ${label}_tree -net_name ${label}_tree
    }
}
detailed_placement

# Propagated clocks, port budgets from the built tree
source $::env(FLOW_DIR)/common/tree_timing.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/camden_ba/leaf_match.tcl
source $::env(FLOW_DIR)/camden_ba/tap_match.tcl

# Repair keeps the H-tree as matched
foreach name $htree_nets {
    set_dont_touch [get_nets $name]
}
set_dont_touch [get_cells htree_*]

report_clock_tree "tree"
report_clock_skew -digits 1
report_corner_slack "tree, before repair"

# Repair at both corners
# Hold is repaired with the delay cells, which the rest of the flow bars.
# The short hops between the hub and lanes 1 and 2 get theirs in the
# channels in front of those lanes' pins, the only rows on those paths.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {HB*xp67_ASAP7_75t_R}
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_clock_tree "cts"
report_corner_slack "cts"
report_design_area
set report $::env(RESULTS)/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
puts "hold cells: [llength [get_cells -quiet -filter {ref_name =~ HB*}]]"
dict for {corner arrivals} [tap_arrivals] {
    dict for {name time} $arrivals {
        puts [format "cts tap %s %s: %.1f ps" $corner $name $time]
    }
}

write_db $::env(RESULTS)/4_cts.odb
