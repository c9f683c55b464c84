# Clock arrival at a routed partition's registers and port registers, in ps
# from its clock pin

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Port registers
# Clock, reset and test ports have no port register, so only the data ports
# are followed, one register deep on either side.
set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    dict set clock_pins [string range $name 0 [string last / $name]-1] $pin
}
set skipped {*rst_n scan_en test_mode scan_in* scan_out*}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skipped {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {[dict exists $clock_pins $cell]} {
        dict set port_registers $cell [dict get $clock_pins $cell]
    }
}
if {![dict size $port_registers]} {
    error "port arrival: no port register found behind [llength $inputs] inputs and [llength $outputs] outputs"
}

# Arrival at each corner, midway between early and late. The port budgets
# count from the mean over every register, which is printed beside the port
# registers' spread.
proc arrival {corner clock_pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "port arrival: no rising clock arrival at [get_full_name $clock_pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

set report [open $::env(RESULTS)/port_arrival.rpt w]
foreach corner $corners {
    set all_arrivals {}
    dict for {cell clock_pin} $clock_pins {
        if {![get_property [get_cells $cell] is_macro]} {
            lappend all_arrivals [arrival $corner $clock_pin]
        }
    }
    set arrivals {}
    dict for {cell clock_pin} $port_registers {
        set time [arrival $corner $clock_pin]
        lappend arrivals $time
        puts $report [format "%s %s %.1f" $corner $cell $time]
    }
    puts [format "port arrival %s: %d registers, mean %.1f ps; %d port registers, %.1f to %.1f ps (mean %.1f)" \
        $corner [llength $all_arrivals] [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}] \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $report
