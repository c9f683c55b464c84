# Chains 0 to 7 on the core clock pass the parser and lanes 0 to 3, as wired
# in the netlist, and then the top's own flops, which end beside the scan_out
# pins on the west edge. Chain 8 on the fabric clock.
set scan_chains [dict create core_clk {0 1 2 3 4 5 6 7} fabric_clk {8}]
set scan_sweep west
set scan_segment_after {}
foreach chain {0 1 2 3 4 5 6 7} {
    dict set scan_segment_after $chain "u_lane3/scan_out\[$chain\]"
}

# Each partition hangs on its own clock tap, so a chain passing from one
# hardened block to the next gets a lock-up latch on the core clock
set scan_lockup_clock core_clk
set scan_lockup_pins {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach chain {0 1 2 3 4 5 6 7} {
        lappend scan_lockup_pins "$lane/scan_in\[$chain\]"
    }
}
