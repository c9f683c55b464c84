# Scan stitching by location, after a first global placement
#
# A partition cuts a serpentine of 8 um rows into one piece a chain. The top
# (scan_sweep west) deals a serpentine of columns, run from east to west, out
# to the chains in turn, so that each chain's own segment follows the last
# hardened block and ends beside the scan_out pins on the west edge.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set serpentine_band [expr {round(8.0 * $dbu)}]
set synchroniser_first_stage {(^|[./])stage1(\[[0-9]+\])?(\$|$)}
if {![info exists scan_sweep]} {
    set scan_sweep rows
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows: bands along y, alternating in x; west: bands along x from the east
# end, alternating in y
proc serpentine_order {insts band sweep} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        if {$sweep eq "west"} {
            set lane [expr {-($x / $band)}]
            set along [expr {$lane % 2 ? -$y : $y}]
        } else {
            set lane [expr {$y / $band}]
            set along [expr {$lane % 2 ? -$x : $x}]
        }
        lappend keyed [list $lane $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc port_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net on port $name"
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Cut an output port's net from what drives it now, removing tie and buffer
# cells left with nothing to drive
proc free_output_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
    }
}

proc remove_dead_driver {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(TIEHI|TIELO|BUF|HB)} [$master getName]]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set upstream {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend upstream [$other getInst]
                }
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach driver $upstream {
        remove_dead_driver $driver
    }
}

# A latch transparent while the clock is low, fed from a net; returns the net
# of its output. The far side then captures what the near side launched a
# cycle earlier.
proc lockup_latch_after {net name clock_net} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    set out [new_net "${name}_q"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $out
    set near [lindex [$net getITerms] 0]
    lassign [inst_centre [$near getInst]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# Flops by clock
set clock_of {}
foreach clock [dict keys $scan_chains] {
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        dict lappend clock_of [sta::sta_to_db_inst $cell] $clock
    }
}
set flops_by_clock {}
foreach clock [dict keys $scan_chains] {
    dict set flops_by_clock $clock {}
}
set unassigned 0
foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} {
        continue
    }
    set clocks {}
    if {[dict exists $clock_of $inst]} {
        set clocks [dict get $clock_of $inst]
    }
    if {[llength $clocks] != 1} {
        puts "scan: [$inst getName] is on clocks {$clocks}, so on no chain"
        incr unassigned
        continue
    }
    dict lappend flops_by_clock [lindex $clocks 0] $inst
}
if {$unassigned > 0} {
    error "scan: $unassigned flops are on no chain"
}

# Chains
set lockup_count 0
set chain_report {}
set chain_order {}
dict for {clock chains} $scan_chains {
    set ordered [serpentine_order [dict get $flops_by_clock $clock] $serpentine_band $scan_sweep]
    set count [llength $ordered]
    set chain_count [llength $chains]
    set index 0
    foreach chain $chains {
        if {$scan_sweep eq "west"} {
            set members [lmap position [lsearch -all [lrepeat $count x] x] {
                expr {$position % $chain_count == $index ? [lindex $ordered $position] : [continue]}
            }]
        } else {
            set first [expr {($count * $index) / $chain_count}]
            set last [expr {($count * ($index + 1)) / $chain_count - 1}]
            set members [lrange $ordered $first $last]
        }
        incr index
        if {[llength $members] == 0} {
            error "scan: chain $chain is empty"
        }

        # Keep the last flop off a synchroniser's first stage
        set last [expr {[llength $members] - 1}]
        if {[regexp $synchroniser_first_stage [[lindex $members $last] getName]]} {
            for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
                if {![regexp $synchroniser_first_stage [[lindex $members $other] getName]]} {
                    break
                }
            }
            if {$other < 0} {
                error "scan: chain $chain holds only synchroniser first stages"
            }
            set swap [lindex $members $other]
            lset members $other [lindex $members $last]
            lset members $last $swap
        }

        # Head of the segment: the scan_in port, or the last block's output
        # through a lock-up latch
        set scan_out_net [port_net "scan_out\[$chain\]"]
        if {[info exists scan_segment_after] && [dict exists $scan_segment_after $chain]} {
            set block_pin [$block findITerm [dict get $scan_segment_after $chain]]
            if {$block_pin eq "NULL" || [$block_pin getNet] eq "NULL"} {
                error "scan: no connected pin [dict get $scan_segment_after $chain]"
            }
            $block_pin disconnect
            set head [new_net "scan_segment_head_$chain"]
            $block_pin connect $head
            set previous [lockup_latch_after $head "scan_lockup_segment_$chain" [port_net $scan_lockup_clock]]
            incr lockup_count
        } else {
            set previous [port_net "scan_in\[$chain\]"]
        }

        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set out [[$inst findITerm QN] getNet]
            if {$out eq "NULL"} {
                set out [new_net "scan_link_[$inst getName]"]
                [$inst findITerm QN] connect $out
            }
            set previous $out
        }

        # A buffer drives scan_out, so the port never loads a functional net
        free_output_net $scan_out_net
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $scan_out_net
        lassign [inst_centre [lindex $members end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend chain_report [list $chain $clock [llength $members] [[lindex $members end] getName]]
        foreach inst $members {
            lappend chain_order "$::env(DESIGN) $chain [string map {\\ {}} [$inst getName]]"
        }
    }
}

# Lock-up latches between hardened blocks
if {[info exists scan_lockup_pins]} {
    foreach pin_name $scan_lockup_pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "scan: no connected pin $pin_name for a lock-up latch"
        }
        regsub -all {[/\[\]]+} $pin_name _ suffix
        set feed [$iterm getNet]
        $iterm disconnect
        $iterm connect [lockup_latch_after $feed "scan_lockup_[string trim $suffix _]" [port_net $scan_lockup_clock]]
        incr lockup_count
    }
}
puts "scan: $lockup_count lock-up latches"

# Each chain's flops from scan_in to scan_out, which the scan shift
# simulation holds the netlists to
set channel [open $::env(RESULTS)/scan_chains.txt w]
puts $channel [join $chain_order \n]
close $channel

foreach item $chain_report {
    lassign $item chain clock length last
    puts [format "scan chain %d: %s, %d flops, ending on %s" $chain $clock $length $last]
}
