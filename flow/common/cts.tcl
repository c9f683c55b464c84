# Clock tree stage: the level's own tree from its clock port, then setup and
# hold repair at the slow and fast corners

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
source $::env(FLOW_DIR)/common/timing.tcl

# Port buffers
# Signoff wants a buffer between every switching port and its logic, so that
# the port sees one known load and drive
buffer_ports -inputs -outputs
detailed_placement

# Later repairs keep the port buffers, and close every end within reach even
# where the worst path stays missed. Both settings are kept in the database.
set_opt_config -keep_port_buffers 1 -close_reachable 1

# Tree flavour
# CTS_VT picks the flavour of the tree's buffers (R unless a level sets it).
# The clock gates take the same flavour, because synthesis maps them to the
# flops' RVT, and on a level whose registers sit mostly behind gates the
# gate is one stage of every path.
set tree_vt [expr {[info exists ::env(CTS_VT)] && $::env(CTS_VT) ne "" ? $::env(CTS_VT) : "R"}]
if {$tree_vt ne "R"} {
    set swapped 0
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*_ASAP7_75t_R"] {
        replace_cell $gate [regsub {_R$} [get_property $gate ref_name] "_$tree_vt"]
        incr swapped
    }
    puts "tree flavour $tree_vt: $swapped clock gates swapped"
}
set tree_buffers [lmap size {4 6f 8 12f 16f 24} { string cat BUFx $size _ASAP7_75t_ $tree_vt }]

# Tree
# The skew bound keeps the builder from spending skew on data paths, and
# signoff holds port registers to 30 ps of the mean arrival. Leaves of up to
# 64 registers at a 60 ps slew, with the large buffers allowed, take a level
# out of the tree. Insertion then comes near the window that the top's tree
# is balanced to, and the ports lose less of their budget to it.
# CTS_TOOL_ARGS passes options of the tree builder's own, such as copying
# and sizing clock gates. Copies need the gates free, and an SLVT tree its
# buffers, so these are freed for the tree alone and barred again for repair.
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
set freed {}
if {$tree_vt eq "SL"} {
    lappend freed {*}$tree_buffers
}
if {$tool_args ne ""} {
    lappend freed ICGx*_ASAP7_75t_$tree_vt
}
if {[llength $freed]} {
    unset_dont_use $freed
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_$tree_vt \
    -buf_list $tree_buffers \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew 60 \
    -sink_clustering_size 64 \
    {*}$tool_args
if {[llength $freed]} {
    set_dont_use $freed
}
report_cts -out_file $::env(RESULTS)/4_cts_tree.rpt

# A clock gate with only a few registers can be left with no buffer below
# it, which signoff does not count as a built tree. Such a net gets one.
# Gate copies that the builder sized for their registers are left as built.
foreach net [expr {$tool_args eq "" ? [get_nets -hierarchical *] : {}}] {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set buffered 0
    foreach load $loads {
        if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set name [get_full_name $net]
        puts "clock gate net $name: [llength $loads] loads and no tree, buffered"
        insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_$tree_vt \
            -buffer_name [string map {/ _ . _} $name]_tree -net_name [string map {/ _ . _} $name]_tree
    }
}

detailed_placement
source $::env(FLOW_DIR)/common/tree_timing.tcl
estimate_parasitics -placement
report_clock_tree "tree"
report_clock_skew -digits 1
report_corner_slack "tree, before repair"

# Repair at both corners
# Hold is repaired with the delay cells, which the rest of the flow bars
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

write_db $::env(RESULTS)/4_cts.odb
