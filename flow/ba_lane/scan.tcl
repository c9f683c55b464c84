# Eight chains, all on the core clock
set scan_chains [dict create core_clk {0 1 2 3 4 5 6 7}]
