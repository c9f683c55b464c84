# Leaves the named pins of every instance unconnected, for a top whose scan
# chains run through its partitions in another order than in the RTL.
# tclsh unhook_pins.tcl NETLIST PIN.. > OUT

set netlist [lindex $argv 0]
set pins [lrange $argv 1 end]

set channel [open $netlist]
set text [read $channel]
close $channel

set result ""
set position 0
set unhooked 0
set pattern "\\.([join $pins |])\[ \t\n\]*\\("
while {[regexp -indices -start $position $pattern $text match name]} {
    lassign $match start open_at
    append result [string range $text $position [expr {$open_at - 1}]]
    set depth 0
    for {set index $open_at} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "("} {
            incr depth
        } elseif {$char eq ")"} {
            incr depth -1
            if {$depth == 0} {
                break
            }
        }
    }
    append result "()"
    set position [expr {$index + 1}]
    incr unhooked
}
append result [string range $text $position end]

if {!$unhooked} {
    puts stderr "unhook_pins: no connection of [join $pins {, }] in $netlist"
    exit 1
}
puts -nonewline $result
