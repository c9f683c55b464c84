# Writes a netlist with the named output ports of its top turned into plain
# wires, for a comparison against a reference written without them.
# tclsh drop_ports.tcl NETLIST TOP PORT.. > OUT

lassign $argv netlist top
set ports [lrange $argv 2 end]

set channel [open $netlist]
set text [read $channel]
close $channel

set start [string first "module $top" $text]
if {$start < 0} {
    set start [string first "module $top(" $text]
}
if {$start < 0} {
    puts stderr "drop_ports: no module $top in $netlist"
    exit 1
}
set header_end [string first ");" $text $start]
set body_end [string first "endmodule" $text $header_end]

set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]
foreach port $ports {
    set before $header
    regsub -all "\[ \t\n\]*\\m$port\\M\[ \t\n\]*,|,\[ \t\n\]*\\m$port\\M(?=\[ \t\n\]*\\))" $header "" header
    set declared [regsub -all "(\n\[ \t\]*)output(\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?\\m$port\\M\[ \t\]*;)" $body {\1wire\2} body]
    if {$header eq $before || $declared != 1} {
        puts stderr "drop_ports: no output port $port on $top"
        exit 1
    }
}

puts -nonewline [string range $text 0 [expr {$start - 1}]]
puts -nonewline $header
puts -nonewline $body
puts -nonewline [string range $text $body_end end]
