# Every pin shape of a partition's LEF inside its outline: tclsh abstract_pins.tcl LEF

set lef [lindex $argv 0]
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

set width ""
set height ""
set pin ""
set layer ""
set shapes 0
set pins 0
set outside {}
set unread {}
set number {-?[0-9]+(?:\.[0-9]+)?}
foreach line $lines {
    if {[regexp "^\\s*SIZE\\s+($number)\\s+BY\\s+($number)\\s*;" $line -> width height]} {
        continue
    }
    if {$pin eq ""} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            incr pins
        }
        continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
        continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {[regexp "^\\s*RECT\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*;" $line -> x0 y0 x1 y1]} {
        incr shapes
        if {$width eq ""} {
            error "abstract pins: a pin comes before the SIZE line in $lef"
        }
        if {min($x0, $x1) < 0 || min($y0, $y1) < 0 || max($x0, $x1) > $width || max($y0, $y1) > $height} {
            lappend outside "$pin $layer $x0 $y0 $x1 $y1"
        }
        continue
    }
    # Other pin statements carry no geometry; anything else is not read
    if {![regexp {^\s*(DIRECTION|USE|SHAPE|PORT|END|ANTENNA\S*)\M} $line]} {
        lappend unread [string trim $line]
    }
}

set name [file tail $lef]
if {$width eq "" || $pins == 0 || $shapes == 0} {
    puts "abstract pins: FAIL, no outline or no pin shapes read from $name"
    exit 1
}
if {[llength $unread]} {
    puts "abstract pins: FAIL, [llength $unread] pin lines of $name not read, the first: [lindex $unread 0]"
    exit 1
}
if {[llength $outside]} {
    foreach shape [lrange $outside 0 9] {
        puts "outside the outline: $shape"
    }
    puts "abstract pins: FAIL, [llength $outside] of $shapes pin shapes ($pins pins) reach past the $width x $height um outline, $name"
    exit 1
}
puts "abstract pins: PASS, all $shapes pin shapes ($pins pins) inside the $width x $height um outline, limit none outside, $name"
