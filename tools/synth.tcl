# Synthesis of one level; settings come from the environment (tools/tools.mk)

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# Libraries: cells first, since the first file sets the units, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers as written, each storing its own value, so that the layout's scan
# swap and the register-by-register checks find every one by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# Port budgets count from the registers' mean clock arrival, as sign-off
# measures them, so the estimated tree depth is not charged to port paths.
# A further 5% on register paths leaves the layout room for what placement
# and repair lose.
set_layout_estimate -figures {latency 0 derate 0.05}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_check_types > $out/electrical.txt

# Summary: counts by kind and by threshold voltage
set total 0
set buffers 0
set flops 0
set gates 0
set macros 0
set area 0.0
array set by_vt {R 0 L 0 SL 0}
array set flop_kinds {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set cell_area [get_property $cell area]
    if {$cell_area eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
        incr flops
        regsub {_ASAP7_75t_.*$} $master {} kind
        if {[info exists flop_kinds($kind)]} {
            incr flop_kinds($kind)
        } else {
            set flop_kinds($kind) 1
        }
    }
    if {[regexp {^ICG} $master]} {
        incr gates
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr by_vt($vt)
    }
}
set cells [expr {$total - $macros}]

set report [open $out/synth_report.txt w]
puts $report "level            $top"
puts $report "cells            $cells"
puts $report "cells_no_buffers [expr {$cells - $buffers}]"
puts $report "buffers          $buffers"
puts $report "macros           $macros"
puts $report "area_um2         [format %.1f $area] (standard cells)"
puts $report "flops            $flops"
foreach kind [lsort [array names flop_kinds]] {
    puts $report "  $kind [format %*s [expr {16 - [string length $kind]}] {}]$flop_kinds($kind)"
}
puts $report "clock_gates      $gates"
foreach {vt name} {R RVT L LVT SL SLVT} {
    set share [expr {$cells ? 100.0 * $by_vt($vt) / $cells : 0.0}]
    puts $report [format "%-16s %d (%.1f%%)" [string tolower $name] $by_vt($vt) $share]
}

# Worst setup slack by the layout estimate, which the build aims at, and by
# ideal clocks with high-fanout nets still unbuffered
set channel [open $out/estimate.txt]
set estimate [read $channel]
close $channel
set worst ""
foreach {line from to slack} [regexp -all -inline -line {^Path from (\S+) to (\S+):.* slack (\S+)$} $estimate] {
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $from $to]
    }
}
if {$worst ne ""} {
    puts $report [format "worst_setup_ps   %.1f by the layout estimate, %s -> %s" {*}$worst]
}
puts $report [format "worst_setup_ps   %.1f by ideal clocks, high-fanout nets unbuffered" [worst_slack -max]]
puts $report ""
close $report
report_checks -path_count 1 >> $out/synth_report.txt

# SLVT share limit
set slvt_pct [expr {$cells ? 100.0 * $by_vt(SL) / $cells : 0.0}]
if {$slvt_pct > $::env(SYNTH_SLVT_MAX_PCT)} {
    error [format "SLVT cells are %.1f%% of %d, over the %s%% limit" $slvt_pct $cells $::env(SYNTH_SLVT_MAX_PCT)]
}

# Netlist, written only once the netlist passes the limit above
write_register_record $out/registers.tsv
write_netlist $out/synth.v
