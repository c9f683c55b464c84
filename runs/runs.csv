run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilisation_pct,notes
placement_trial,2026-12-23,c42bad3,ba_lane,synth,0.8,,,,,2945.5,17858,,WRITE_QUEUE_DEPTH 8; slack by synthesis' layout estimate; tree had uncommitted changes
placement_trial,2026-12-23,c42bad3,ba_parser,synth,0.1,,,,,1902.3,11817,,slack by synthesis' layout estimate; tree had uncommitted changes
placement_trial,2026-12-23,c42bad3,camden_ba,synth,1.0,,,,,2592.9,14848,,own logic with partition models; slack by synthesis' layout estimate; tree had uncommitted changes
placement_trial,2026-12-23,c42bad3,ba_lane,place,54.2,0.0,,,,3548,20121,64.7,depth-8 netlist in the depth-4 outline (die 104.436 x 111.24 um); fails the 54% target; tree had uncommitted changes
placement_trial,2026-12-23,c42bad3,ba_lane,place,52.2,0.0,,,,3565.5,20270,54.2,die 114.318 x 111.24 um with channels of 16/15/16 um; SS ideal clocks with scan and 5% OCV; tree had uncommitted changes (floorplans)
placement_trial,2026-12-23,c42bad3,ba_parser,place,34.4,0.0,,,,2232.4,12323,51.9,die 80.46 x 53.73 um (199 rows) sized for 52% after placement; tree had uncommitted changes (floorplans)
placement_trial,2026-12-23,c42bad3,camden_ba,place,93.0,0.0,,,,4228.0,23723,38.1,estimate on placed partition abstracts; strip 596.214 x 111.24 um; utilisation not held at the top; tree had uncommitted changes (floorplans)
placement_trial,2026-12-23,c42bad3,ba_lane,global_route,,,,36615,,3565.5,20270,54.2,trial on a scratch copy after detailed_placement; overflow in tracks (M2 12975 M3 4708 M4 14157 M5 4775); does not route; tree had uncommitted changes
placement_trial,2026-12-23,5d03359,ba_lane,early_signoff,,,,,,,,,signoff --early on 3_place.def: SIGNOFF PARTIAL with every item passing; tree had uncommitted changes
placement_trial,2026-12-23,5d03359,ba_parser,early_signoff,,,,,,,,,signoff --early on 3_place.def: SIGNOFF PARTIAL with every item passing; tree had uncommitted changes
placement_trial,2026-12-23,5d03359,camden_ba,early_signoff,,,,,,,,,signoff --early on 3_place.def with the placed partitions' views: SIGNOFF PARTIAL with every item passing; tree had uncommitted changes
lane_routability,2026-12-23,41e80c8,ba_lane,global_route,-328.0,-15245.1,,27297,,3565.5,20270,54.2,placement trial's database with the new layer settings (M2 0.25 M3 0.15 M4 0.10 M5 0.10); overflow in tracks M2 11908 M3 3241 M4 9210 M5 2938; tree had uncommitted changes
lane_routability,2026-12-23,41e80c8,ba_lane,place,-1.5,-1.5,,,,3608,20901,54.8,attempt 1: routability-driven placement; queues guided in front of their banks; feature table and address unit guided east of the middle channel; tree had uncommitted changes
lane_routability,2026-12-23,41e80c8,ba_lane,global_route,-520.0,-84154.9,,92617,,3608,20901,54.8,attempt 1; overflow in tracks M2 45402 M3 2425 M4 42506 M5 2284; drain and input slice pushed west; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,place,19.0,0.0,,,,3576,20364,54.3,attempt 2: lengths macros in the pin channel level with the macro rows; channels 7.5 10.5 29 um; queues and read selection of banks 0-2 in front of their pins; the rest east of bank 3's column; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,global_route,-761.3,-897122.1,,12671,,3576,20364,54.3,attempt 2; overflow in tracks M2 4302 M3 2257 M4 3759 M5 2353; slack on detoured wires; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,global_route,-474.6,-476910.9,,35681,,3557,20101,54.0,attempt 3: queues in the band in front of their columns; placed WNS 54.3; overflow in tracks M2 16491 M3 2176 M4 14515 M5 2499; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,global_route,-672.3,-1036484.4,,13130,,3578,20442,54.4,attempt 4: attempt 2 with soft blockages at the middle channel's mouths; placed WNS 32.4; overflow in tracks M2 4074 M3 2546 M4 4024 M5 2486; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,global_route,-1235.6,-1471325.2,,83924,,3583,20393,54.4,attempt 5: attempt 2 with the feature table in the band west of bank 3; placed WNS 25.0; overflow in tracks M2 38401 M3 4590 M4 36409 M5 4524; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,global_route,-1230.1,-1478971.3,,13145,,3557,20152,54.0,attempt 6: attempt 2 without placement padding; placed WNS -4.9; overflow in tracks M2 4318 M3 2545 M4 3835 M5 2447; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,place,44.9,0.0,,,,3563,20188,54.1,attempt 7 (kept): attempt 2 with the lengths macros at the north and south ends of the pin channel; check-floorplan passes; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,global_route,-697.6,-916644.3,,12501,,3563,20188,54.1,attempt 7 (kept); overflow in tracks M2 4405 M3 2208 M4 3716 M5 2172; 28% of the lane over capacity; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_lane,global_route,-373.1,-15226.5,,11292,,3530,19885,53.6,check outside the flow: attempt 2 with a 37.8 um band (die 104.22 x 122.04 um; pin channel 18.9 um); placed WNS 70.6; overflow in tracks M2 3849 M3 2107 M4 3427 M5 1909; architecture change not proposed; tree had uncommitted changes
lane_routability,2026-12-23,fa753bc,ba_parser,global_route,34.5,0.0,,0,,2232,12323,51.9,global routing stage on the placed parser (unchanged placement); passes; tree had uncommitted changes
layout_9a7252b,2026-12-23,9a7252b,ba_lane,place,44.9,0.0,,,,,,54.1,make layout from a clean build folder on the routability floorplan
layout_9a7252b,2026-12-23,9a7252b,ba_parser,place,34.4,0.0,,,,,,51.9,make layout
layout_9a7252b,2026-12-23,9a7252b,camden_ba,place,67.9,0.0,,,,,,,estimate on the placed partitions' abstracts
ci_41e80c8,2026-12-23,41e80c8,all,ci,,,,,,,,,.ci/run from a clean clone: 13 passed 0 failed in 14 min 15 s
lane_routability,2026-12-23,324e030,ba_lane,global_route,-697.6,-916644.3,,12501,,3563,20188,54.1,attempt 7 run again on the committed RTL and flow; placed WNS 44.9; overflow in tracks M2 4405 M3 2208 M4 3716 M5 2172; same figures as before
lane_routability,2026-12-23,324e030,ba_lane,place,38.0,0.0,,,,3586,20369,54.5,attempt 8 (not kept): drain lookup registers in the feature table; check-floorplan passes; own tests 3 passed; bench passed (throughput 96%); RTL uncommitted and restored
lane_routability,2026-12-23,324e030,ba_lane,global_route,-589.5,-902203.0,,13094,,3586,20369,54.5,attempt 8 (not kept); overflow in tracks M2 4370 M3 2354 M4 4061 M5 2309; RTL uncommitted and restored
lane_routability,2026-12-23,324e030,ba_lane,global_route,-1301.3,-1501958.7,,66440,,3587,20401,54.5,check 8a: attempt 8 with the feature table guided into the band west of bank 3's pins; placed WNS 55.3; overflow in tracks M2 29960 M3 3312 M4 29388 M5 3780; RTL and guide uncommitted
lane_routability,2026-12-23,324e030,ba_lane,global_route,-369.1,-258702.6,,52462,,3525,19815,53.5,check 8b: as 8a with the address unit in the same box; placed WNS 62.0; overflow in tracks M2 23120 M3 3357 M4 22275 M5 3710; RTL and guide uncommitted
ci_324e030,2026-12-23,324e030,all,ci,,,,,,,,,.ci/run from a clean clone with no HOME: 15 passed 0 failed in 15 min 32 s
parser_first_pass,2026-12-23,1438f47,ba_parser,place,29.1,0.0,,,,2242,12935,52,pins moved clear of the M5 straps; ideal clocks; tree had uncommitted changes
parser_first_pass,2026-12-23,1438f47,ba_parser,cts,-28.8,-48.7,8.3,,,2407,,56,SS and FF on placement estimates; insertion SS 218.5 to 235.3 FF 110.1 to 124.6 skew 16.8; worst core_rst_n to tag_valid; tree had uncommitted changes
parser_first_pass,2026-12-23,1438f47,ba_parser,route,-18.5,-18.8,5.7,0,0,2421,14565,56,extracted; insertion SS 207.2 to 224.3 FF 105.7 to 118.6 skew 17.1; 1549 hold cells 96.7 um2; tree had uncommitted changes
parser_first_pass,2026-12-23,1438f47,ba_parser,signoff,-10.9,-10.9,5.1,0,0,2400.6,14565,56.3,SIGNOFF FAIL: slack output_setup/func/SS (core_rst_n to tag_valid); crossings unlisted/func; record; 24 checks passed; tree had uncommitted changes
ci_0104319,2026-12-23,0104319,all,ci,,,,,,,,,.ci/run from a clean clone with no HOME: 15 passed 0 failed in 15 min 17 s
parser_signoff,2026-12-23,1179c93,ba_parser,route,5.5,0.0,6.0,0,0,2433,,56.6,reset input delay on the clock edge; extracted; insertion SS 211.8 to 224.1 FF 105.8 to 118.4 skew 12.3; 1544 hold cells; tree had uncommitted changes
parser_signoff,2026-12-23,1179c93,ba_parser,signoff,7.6,0.0,5.6,0,0,2412.8,14670,56.6,SIGNOFF PASS (26 passed) and recorded in runs/signoff.csv; worst setup tag_ready to u_tag.u_main_gate clock gate; tree had uncommitted changes
parser_signoff,2026-12-23,1179c93,ba_parser,port_arrival,,,,,,,,,make port-arrival-ba_parser fails: 839 port registers at 211.8 to 220.8 ps SS and 105.8 to 116.7 ps FF against 155 to 185 and 80 to 95; tree had uncommitted changes
parser_signoff,2026-12-23,1179c93,ba_parser,route,33.4,0.0,6.0,0,0,2390,,55.6,trial outside the flow: LVT clock buffers; port registers 167.2 to 195.5 ps SS and 96.1 to 111.3 ps FF skew 29.7; 1225 hold cells; tree had uncommitted changes
top_clock,2026-12-23,1179c93,camden_ba,cts,,,,,,,,,top_cts1: H-tree on the placed lane abstract (core_clk pin 594.6 fF at SS); lane taps 496 to 533 ps SS against the parser's 197; spread 336 ps after leg sizing; tree had uncommitted changes
top_clock,2026-12-23,1179c93,camden_ba,cts,,,,,,,,,top_lanecap: lane view copy with its clock pin at 4.0 fF; taps 173.2 to 175.5 ps SS and 89.9 to 91.6 FF; leaf trees built by -clk_nets left gated branches unbalanced (top registers 370 to 826 ps SS); tree had uncommitted changes
top_clock,2026-12-23,1179c93,camden_ba,route,,,,,,,,,top_est2: estimate views (parser routed; lane tree on its placement); detailed routing stops with DRT-0073 on 260 parser north-edge pins 0.030 um off the top's M5 tracks; tree had uncommitted changes
top_clock,2026-12-23,1179c93,camden_ba,route,-29.2,-46.1,7.5,,1856,,,,top_est3: partitions on the top's M5 tracks; 1739 markers along the parser's north and south edges where the abstracts' obstructions pass the outline by 0.023 um; H-tree rule of double width dropped by the router (no 0.064 um width on M6 and M7); 10093 hold cells; tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,cts,-17.0,-22.4,7.4,,,,,,top_est4: as top_est3 with obstructions cut to the outline in copies of the abstracts and a spacing-only rule; leaf roots matched 75.4 to 6.7 ps apart; taps 197.6 to 199.9 ps SS; top registers 456.3 to 500.7 SS; 3087 hold cells; tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,route,-23.9,-23.9,6.0,,11,5017,,,top_est4 extracted: tap spread 11.0 ps SS and 5.3 FF; insertion 594.5 SS; skew across partitions 235.8 SS (lane tree 365 to 433); 8697 hold cells (11.4% of area); 2.5 um of other M6 wire one track from 803 um of tree wire; tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,cts,-12.6,-36.9,-350.7,,,,,,make tap-report on the official views (lane placed abstract; parser routed) with the final scripts: lane taps 672.6 to 699.8 ps SS against the parser's 252.6 on estimates; hold repair stops at -350.7 ps FF with 5568 cells; tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,route,-72.5,-5960.9,-314.3,,1838,,,,make tap-report routed that top: markers mostly along the parser's north and south edges; tap report fails at SS and FF (lane insertion not known; spread 452.3 SS; hold to the lanes -229.3 SS); top and parser registers 45.5 ps apart at SS; tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,cts,-17.0,-25.4,7.4,,,,,,top_est5: top_est4 again with the final scripts (taps matched midway between early and late); taps 182.9 to 186.0 ps SS; top registers 455.5 to 500.7 SS; 3078 hold cells; tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,route,-15.2,-20.5,6.9,,11,5103,,,top_est5 extracted: tap spread 9.3 ps SS and 4.7 FF; insertion 593.9 SS; skew across partitions 237.3 SS (top and parser alone 102.4); 8675 hold cells (11.1% of area); tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,cts,0.0,0.0,6.4,,,,,,top_est6: as top_est5 with two buffers on each lane leg and three on the parser's; taps 213.5 to 217.7 ps SS on estimates; top registers 441.3 to 488.9 SS; 2854 hold cells; tree had uncommitted changes
top_clock,2026-12-23,b79ff47,camden_ba,route,0.0,0.0,7.5,,11,5011,,,top_est6 extracted: taps 185.8 to 197.8 ps SS (spread 12.0; FF 4.1); top and parser registers 64.6 ps apart; insertion 625.0 SS and skew across partitions 235.9 from the estimate lane tree; 7848 hold cells (10.4% of area); tree had uncommitted changes
lane_routability_9,2026-12-23,524774a,ba_lane,groute,-51.5,-3489.6,,3014,,3530,,53.6,columns facing in pairs; queues 0-2 in the band; band in front of bank 3 without cells; guides dropped before repair; channels 7.5/10.5/29 um
lane_routability_9,2026-12-23,524774a,ba_lane,route,-36.9,-46.6,8.1,2977,1076,,,,trial outside the flow: detailed route of the layout above stopped at 1076 violations
lane_routability_9,2026-12-23,00b0236,ba_lane,route,-40.6,-117.6,6.8,97,0,,,55.5,channels 9/12/29 um; die 117.342 x 111.24; routing stage lets the global route overflow through; worst setup scatter_valid into the input slice clock gate
first_full_pass,2026-12-23,0831f1d,ba_lane,eco,24.3,0.0,8.3,,0,3859,,55.8,RTL of 90be267 (no pin into a clock gate enable); ECO repaired 13 slews and rerouted 33 nets
first_full_pass,2026-12-23,0831f1d,ba_lane,signoff,24.1,0.0,6.7,,0,3858.7,,55.8,SIGNOFF FAIL: 26 passed; electrical (2 slew pins over by up to 3.4 ps); recorded in runs/signoff.csv
first_full_pass,2026-12-23,0831f1d,ba_parser,signoff,12.4,0.0,6.4,,0,2394.3,14526,56.2,SIGNOFF PASS: 26 passed; recorded in runs/signoff.csv; run after the top's
first_full_pass,2026-12-23,0831f1d,camden_ba,route,0.0,0.0,8.1,,61,,,,taps 178.7-192.3 ps SS early; 6544 hold cells
first_full_pass,2026-12-23,0831f1d,camden_ba,signoff,0.0,0.0,2.7,,61,4763.2,,,SIGNOFF FAIL: 21 passed; equiv and rtl (configuration; pass with --only after the fix); routing 44 shorts; lvs 14 shorts; drc 5 V6; ir 1.31%; electrical 2 slew; levels
first_full_pass,2026-12-23,0831f1d,camden_ba,tap_report,,,,,,,,,make tap-report fails: spread 14.6 SS 6.8 FF; insertion 535.3 SS; skew across partitions 156.8 SS 105.5 FF (limit 100)
first_full_pass,2026-12-23,0831f1d,all,flat_timing,-29.2,-139.7,-29.8,,,,,,make flat-timing with the port budgets referenced to a lane register (flat mean arrival): fails at the top's ports only
first_full_pass,2026-12-23,0831f1d,all,flat_timing,0.0,0.0,2.7,,,,,,make flat-timing with the ports referenced to the top's own registers: passes func and shift at SS and FF (hold +16.2 SS)
ci_51a0cfd,2026-12-23,51a0cfd,all,ci,,,,,,,,,.ci/run from a clean clone with no HOME: 15 passed 0 failed in 16 min 35 s (coverage in the function sign-off)
make_signoff_b0bf5f5,2026-12-23,b0bf5f5,all,signoff,,,,,,,,,make signoff from a clean clone: lane SIGNOFF OPEN (electrical pending) parser SIGNOFF PASS top SIGNOFF FAIL (equiv/rtl pending rows stale; routing rows not itemised; record power 166.07 vs 162.63); own checks all pass but utilisation; same layout figures as 0831f1d
lane_tree,2026-12-23,9094800,ba_lane,cts,38.1,0.0,5.2,,,,,,LVT tree buffers and clock gates; registers 205.9 to 234.2 ps SS (297.4 to 333.9 in RVT); 972 hold cells (1473)
lane_tree,2026-12-23,9094800,ba_lane,route,35.4,0.0,4.8,,0,,,,routed tree 234.8 to 270.1 ps SS in the route stage's report; 2091 hold cells (2403)
lane_tree,2026-12-23,9094800,ba_lane,signoff,42.9,0.0,3.5,,0,3827,,55.3,--only timing electrical routing drc lvs ir: all pass but the two stale electrical pending rows; slew repaired on scan_en and test_mode trees in the ECO stage; hold buffers 3.53%
lane_tree,2026-12-23,9094800,camden_ba,tap_report,,,,,,,,,make tap-report on a top rebuilt with the new lane views and the top flow of 49f5573: PASS; spread 10.0 SS 4.4 FF; insertion 477.5 SS; skew across partitions 74.6 SS 45.2 FF
lane_tree,2026-12-23,5adb29d,all,flat_timing,4.0,0.0,0.4,,,,,,make flat-timing on the top of the tap report row with SPEFs from --only parasitics runs: PASS func and shift at SS and FF; worst setup and hold in the top's scatter stage
top_grid_and_eco,2026-12-23,e4bcc7a,camden_ba,route,0.0,0.0,4.2,,0,,,,parser 2 um under the north edge and M8 pairs every 10 um with pairs at the lanes' mid-height and the long edges; router violations 0 (61 before); 4295 hold cells
top_grid_and_eco,2026-12-23,e4bcc7a,camden_ba,route,8.2,0.0,6.3,,0,,,,trial: the M8 pairs alone on the floorplan of 49f5573; router violations 0
top_grid_and_eco,2026-12-23,e4bcc7a,camden_ba,route,7.6,0.0,7.4,,0,,,,trial: the floorplan of a831b78 alone with M8 pairs every 5 um; router violations 0
top_grid_and_eco,2026-12-23,1519c33,camden_ba,eco,0.0,0.0,4.1,,0,,,,test_mode and scan_en seen switching: 292 cells resized and 219 buffers added; 625 nets routed again with no violation
top_grid_and_eco,2026-12-23,1519c33,camden_ba,signoff,0.0,0.0,1.6,,0,4689,,,signoff --only routing lvs ir electrical timing then drc: 0 shorts and 0 rule markers; lvs 0 shorts; drc no marker in 147 windows; ir 0.77% VDD 0.71% VSS; no slew pin over; slack 42 of 42
top_grid_and_eco,2026-12-23,1519c33,camden_ba,tap_report,,,,,,,,,make tap-report fails as before: spread 9.2 SS 3.7 FF; insertion 523.2 SS; skew across partitions 150.6 SS 95.4 FF (149.0 and 90.2 on the layout of 49f5573)
top_grid_and_eco,2026-12-23,1519c33,all,flat_timing,0.0,0.0,1.6,,,,,,make flat-timing with the partitions' parasitics from --only parasitics runs: passes func and shift at SS and FF (hold +16.2 SS)
signoff_all_levels,2026-12-23,32b4740,ba_lane,eco,38.5,0.0,9.6,,0,,,,1315 nets routed again; build from an empty build/ at four threads
signoff_all_levels,2026-12-23,32b4740,ba_lane,signoff,40.5,0.0,9.7,,0,3858.9,,55.8,SIGNOFF PASS: 27 passed; lane_reset_tb as extra bench; mutants 30/30 20/20; recorded in runs/signoff.csv
signoff_all_levels,2026-12-23,32b4740,ba_parser,signoff,41.7,0.0,8.2,,0,2448.4,15111,52.2,SIGNOFF PASS: 26 passed; same figures as e523542; recorded in runs/signoff.csv
signoff_all_levels,2026-12-23,32b4740,camden_ba,route,56.7,0.0,7.8,,0,,,,router violations 0; top leaf trees LVT
signoff_all_levels,2026-12-23,32b4740,camden_ba,eco,51.0,0.0,9.7,,0,,,,2516 nets routed again with no violation
signoff_all_levels,2026-12-23,32b4740,camden_ba,signoff,52.4,0.0,10.2,,0,4488.9,29307,,SIGNOFF PASS: 29 passed; IR 0.77% VDD 0.71% VSS; recorded in runs/signoff.csv (second whole run; the first failed only on stale pending rows)
signoff_all_levels,2026-12-23,32b4740,camden_ba,tap_report,,,,,,,,,make tap-report PASS: spread 3.6 SS 1.7 FF; insertion 417.8 SS; skew across partitions 79.1 SS 59.8 FF
signoff_all_levels,2026-12-23,32b4740,all,flat_timing,51.9,0.0,9.1,,,,,,make flat-timing PASS func and shift at SS and FF; worst setup egress_ready to u_egress.out_valid
signoff_all_levels,2026-12-23,32b4740,all,targets,,,,,,,,,make targets PASS; scan-shift-all on 6_final PASS; port-arrival fails at both partitions (pending)
make_signoff_8e021de,2026-12-23,8e021de,all,signoff,,,,,,,,,make signoff from a clean clone in 36 min: SIGNOFF PASS lane parser top; own checks pass; port-arrival-ba_parser and port-arrival-ba_lane pending; same figures as 32b4740
ci_8e021de,2026-12-23,8e021de,all,ci,,,,,,,,,.ci/run from a clean clone with no HOME: 15 passed 0 failed in about 18 min
port_window,2026-12-23,b6e7f07,ba_parser,signoff_only,63.5,0.0,8.4,,0,2413,,51.5,"trial, LVT tree with copied clock gates (CTS_GATE_COPIES=1); port registers 154.4-164.7 SS 86.1-96.6 FF, 713 of 839 in both windows; signoff --only clocks,slack,electrical,equiv,structure PASS; not adopted"
port_window,2026-12-23,b6e7f07,ba_parser,eco,61.5,0.0,8.3,,0,,,,"trial, SLVT tree with copied clock gates; flow's own slack; port registers 129.8-139.8 SS 77.6-86.6 FF, none in both windows; not adopted"
port_window,2026-12-23,b6e7f07,ba_lane,signoff_only,51.5,0.0,7.9,,55,3871,,55.9,"trial, SLVT tree with copied clock gates; port registers 204.9-224.8 SS 128.3-140.9 FF; signoff --only clocks,slack,electrical,equiv,structure PASS; 55 router violations after the ECO stage; not adopted"
port_window,2026-12-23,b6e7f07,all,final,,,,,,,,,"default flow rebuilt lane and parser from the placement of 32b4740 to the same 6_final.def and 6_final.v"
make_signoff_fdab9f8,2026-12-23,fdab9f8,all,signoff,,,,,,,,,make signoff from a clean clone in 43 min: SIGNOFF PASS lane (28) parser (27) top (30); own checks pass; port-arrival-ba_parser and port-arrival-ba_lane pending; same figures as 32b4740
ci_fdab9f8,2026-12-23,fdab9f8,all,ci,,,,,,,,,.ci/run from a clean clone with no HOME: 15 passed 0 failed in about 21 min beside make signoff
layout_picture,2026-12-23,32b4740,camden_ba,final,,,,,,,,,"README picture redrawn from 6_final.gds at 3b84046 (2000 x 377 px, 226 kB); u_lane3 looked unlike the other lanes because the top runs no M6 over it (0.2% against 11.3-18.6%); DEF and GDS placements and orientations agree; no fault, nothing rebuilt"
lane_reset_check_mutants,2026-12-23,6528223,ba_lane,signoff_only,,,,,,,,,"signoff --only bench,mutants: bench 11 of 11, mutants 30 of 30 and 20 of 20, mutant 109 caught by test=random,seed=1; own bench alone 100% control"
lane_reset_check_coverage,2026-12-23,6528223,ba_lane,signoff_only,,,,,,,,,"signoff --only coverage: lines 289 of 289, branches 102 of 103, as before"
lane_reset_check_design,2026-12-23,6528223,all,signoff_only,,,,,,,,,"signoff --only design FAIL at ba_lane, ba_parser and camden_ba: bench/inside, 10 places where the bench reaches inside the design; check taken out in 2ce4b32"
lane_reset_check_design_after,2026-12-23,2ce4b32,ba_lane,signoff_only,,,,,,,,,"signoff --only design PASS, 14 of 14, with the bench of b6cc72c"
lane_groute_rule,2026-12-23,b6cc72c,ba_lane,groute,-25.4,-175.1,,2231,,,,,"placed lane as on main; router's table 2263 (M2 518 M3 823 M4 365 M5 557); 1333 in the channel mouths, 111 in pin-edge gcells; about 660 buffers in the channels' rows outside every guide"
lane_groute_rule,2026-12-23,b6cc72c,ba_lane,groute,,,,88,,,,,"trial outside the flow: the 661 timing-driven placement and scan_en buffers in the channels' rows removed from 3_place.odb; router's table 91"
lane_groute_rule,2026-12-23,b6cc72c,ba_lane,groute,,,,108,,,,,"groute stage script on 4_cts.odb: router's table 112; 0 over the real tracks; the tree stage's setup repair takes it from 2673 to 89"
lane_groute_rule,2026-12-23,9f4c3e0,ba_lane,groute,-25.4,-175.1,,2231,,,,,"make groute-ba_lane passes under the new rule: 66 over the real tracks, all at macro pin edges"
lane_groute_rule,2026-12-23,b85108b,ba_lane,groute,-14.0,-32.6,,101,,,,,"placement fix (no kept repairs in timing-driven placement under guides; scan_en buffers join their loads' guide); placed WNS 64.2; router's table 104; 0 over the real tracks; make groute-ba_lane passes; check-floorplan passes; not routed"
lane_groute_rule,2026-12-23,b85108b,ba_lane,cts,35.0,0.0,7.5,97,,,,,"trial: tree stage on the placement of b85108b; 823 hold cells (972); router's table 100 on its database; routing and sign-off not run"
lane_groute_rule,2026-12-23,b85108b,ba_lane,groute,-38.0,-423.3,,7286,,,,,"bad input: placement of b85108b with M2-M5 blocked in the band (30,48)-(40,62) um; 4899 over the real tracks, 4876 away from pin edges; stage fails as it should"
lane_groute_rule,2026-12-23,9f4c3e0,ba_lane,route,,,,92,1,,,,"bad input: copy of the routing stage with the detailed route replaced by a report of one violation, on 4_cts.odb of b6cc72c; stage fails as it should; global route 121 then 92 over the adjusted capacity as in the recorded run"
closure_lane_width,2026-12-23,190fdcb,ba_lane,final,38.5,0.0,10.6,,0,3818,,53.5,"pin channel 29 to 31 um, die 119.34 x 111.24 (13,275 um2); flow's own slack after the ECO; utilisation check seen to fail on the lane of fdab9f8 (55.8%)"
closure_top_old_match,2026-12-23,190fdcb,camden_ba,final,-0.0,0.0,8.0,,0,,,,"first top on the 119.34 um lanes: tap report SS FAIL, skew across partitions 102.0 ps; top's registers 311.1-352.5 ps"
closure_leaf_match,2026-12-23,e1dde30,camden_ba,final,25.1,0.0,7.5,,0,4406,,,"leaf roots matched to the partitions' register arrival: skew across 79.1 SS, 49.6 FF; tap report PASS"
closure_signoff_e1dde30,2026-12-23,e1dde30,all,signoff,,,,,,,,,"whole sign-off: lane PASS 29, parser PASS 28, top FAIL on record only (setup 52.4 to 28.0 ps)"
closure_place_fix,2026-12-23,04b2979,ba_lane,eco,-3.4,-33.8,12.0,,0,,,,"placement fix of b85108b routed: tree skew 55.9 ps at SS after routing, FF hold -9.8 before the ECO; reverted in 6fccda0"
closure_groute_cts,2026-12-23,85716c7,ba_lane,groute,6.5,0.0,,187,,,,,"global routing stage on 4_cts.odb: 0 over the real tracks; on 3_place.odb of the same build 12 over away from pin edges (fails)"
closure_record,2026-12-23,32e4a20,all,signoff,,,,,,,,,"whole sign-off --record on the build of e1dde30 with the shift budgets of 385924e: lane PASS 28 (+40.3/+10.3), parser PASS 27 (+41.7/+8.2), top PASS 29 (+28.0/+7.1); flat timing, targets and tap report PASS"
release_1_0_make_signoff,2026-12-23,d162c2a,all,signoff,,,,,,,,,"make signoff from a clean clone in 37 min: SIGNOFF PASS lane (28) parser (27) top (29), own checks pass, make signoff: PASS at every level; figures equal to 32e4a20"
release_1_0_release,2026-12-23,d162c2a,all,signoff,,,,,,,,,"signoff run --release at every level from the same clone: SIGNOFF PASS lane parser top; lane survivor 109 (control) printed"
release_1_0_handoff,2026-12-23,d162c2a,all,handoff,,,,,,,,,"make handoff from the same clone: 45 files and MANIFEST.csv in 19 s"
release_1_0_ci,2026-12-23,d162c2a,all,ci,,,,,,,,,".ci/run from a clean clone with no HOME: 15 passed 0 failed in 19 min beside make signoff"
pins_dev_make_signoff,2026-12-24,18fd3c9,all,signoff,,,,,,,,,"make signoff on the development build: SIGNOFF PASS lane (28) parser (27); top FAIL on record only (cell area 4563.1 against 4406.3, setup 59.7 against 28.0 ps), own checks pass"
pins_dev_record_top,2026-12-24,18fd3c9,camden_ba,signoff,59.7,0.0,10.2,,0,4563.1,30156,,"signoff run --record on the rebuilt top: SIGNOFF PASS, 15 figures written to runs/signoff.csv"
release_1_0_1_make_signoff,2026-12-24,96c0450,all,signoff,,,,,,,,,"make signoff from a fresh clone beside the locked limits in 72 min: SIGNOFF PASS lane (29) parser (28) top (30), lock check passing, scan shift and every own check pass"
release_1_0_1_release,2026-12-24,96c0450,all,signoff,,,,,,,,,"signoff run --release at every level from the same clone: SIGNOFF PASS lane parser top, release true; lane survivor 109 (control) printed"
release_1_0_1_handoff,2026-12-24,96c0450,all,handoff,,,,,,,,,"make handoff from the same clone: 55 files and MANIFEST.csv in 2 min 19 s; plain SDCs within 0.001 ps of the project's"
release_1_0_1_ci,2026-12-24,96c0450,all,ci,,,,,,,,,".ci/run from a second fresh clone with an empty HOME: 15 passed 0 failed in 35 min beside make signoff"
outline_aspect55_unchanged,2026-12-24,8ea03a1,all,power,,,,,,,,,"OUTLINE=aspect55 (default): DEF of 2_floorplan and 2_power of lane, parser and top identical to the scripts of 140085d; logs differ only in run times"
outline_5to1_present_lane,2026-12-24,8ea03a1,ba_lane,place,,,,,,,,,"lane at 114.318 x 115.56 um with bank 3 R0 and a 26 um pin channel: GPL-0301, east guide 103.0%; present arrangement does not place at 5:1; outline file written for the trial and not kept"
outline_5to1_first_redesign,2026-12-24,16f3850,ba_lane,place,,,,,,,,,"bank 3 MY, east channel 7 um, lengths macros 5 um from bank 3: east guide 102.6%, queue 3 guide 142% (rows under 6 um dropped); GPL-0301; tree had uncommitted changes"
outline_5to1,2026-12-24,8ea03a1,ba_lane,place,63.8,0.0,,,,3571,,50.0,"OUTLINE=aspect50: 114.858 x 115.56 um, east guide 88%, entrance 80%; check-floorplan pass"
outline_5to1,2026-12-24,8ea03a1,ba_lane,cts,1.5,0.0,6.9,,,,,,"tree stage: skew 33.5 ps SS, 756 hold cells; worst path bank 2 write data via a hold cell in the band"
outline_5to1,2026-12-24,8ea03a1,ba_lane,groute,-192.8,-1064.6,,314,,,,,"on 4_cts: 0 over the real tracks, stage passes; 9 failing endpoints, 8 of them u_bank_b0_2/wd_in"
outline_5to1,2026-12-24,8ea03a1,ba_parser,place,53.9,0.0,,,,2272,,48.9,"OUTLINE=aspect50: 63.936 x 73.71 um; check-floorplan pass"
outline_5to1,2026-12-24,8ea03a1,ba_parser,cts,33.4,0.0,5.1,,,,,,"tree stage: skew 13.4 ps SS, 1,018 hold cells"
outline_5to1,2026-12-24,8ea03a1,ba_parser,groute,62.6,0.0,,0,,,,,"on 4_cts: no overflow"
outline_5to1,2026-12-24,8ea03a1,camden_ba,place,122.2,0.0,,,,4240,,,"581.85 x 115.56 um, aspect 5.035; check-floorplan: aspect and channels (11.934 um) pass, fails only on the VSS M8 pin as the 5.5:1 top does"
outline_aspect_check,2026-12-24,c344185,camden_ba,place,,,,,,,,,"check-floorplan on the release's placed 5.5:1 top: FAIL aspect 5.540, limits 4.95 to 5.05; also FAIL VSS pins on {M9 M8}"
outline_5to1_route_repair_trial,2026-12-24,8ea03a1,ba_lane,groute,-134.9,-134.9,5.6,597,,,,,"routing stage's steps up to its detailed route, on a copy outside the flow, on 4_cts: skew 107.3 ps SS on global routes (23.7 in the 5.5:1 lane); one endpoint u_bank_b0_2/wd_in[45]"
outline_5to1_north_turned,2026-12-24,445007b,ba_lane,cts,28.4,0.0,7.2,,,,,,"north macro row turned; tree skew 29.4 ps SS (33.5 with the row as drawn)"
outline_5to1_north_turned,2026-12-24,445007b,ba_lane,groute,-58.8,-93.3,,348,,,,,"make groute-ba_lane, ideal clocks: 0 over the real tracks"
outline_5to1_north_turned_repair_trial,2026-12-24,445007b,ba_lane,groute,32.8,0.0,8.4,,,,,,"routing stage's steps up to its detailed route, on a copy outside the flow: skew 51.5 ps SS on global routes (107.3 with the row as drawn), 1,763 hold cells"
outline_5to1_tree_distance_trial,2026-12-24,445007b,ba_lane,cts,42.1,0.0,7.9,,,,,,"trial outside the flow, a tree buffer at least every 30 um: depth 8 to 10, insertion +28 ps, routing's forecast skew unchanged; not kept"
outline_5to1_tree_skew20_trial,2026-12-24,445007b,ba_lane,groute,28.4,0.0,8.4,,,,,,"trial outside the flow, tree skew bound 20 ps: skew 29.7 ps SS on global routes but latest register 304.0 ps (301.7) and mean +11 ps; not kept"
outline_5to1_north_turned,2026-12-24,445007b,ba_lane,route,,,,,39,,,,"detailed route stopped after 16 rounds: passage between bank 3 and the south lengths macro (setback 7.2 um) and bank 3's pin edge at the band"
outline_5to1,2026-12-24,e083377,ba_lane,cts,37.2,0.0,6.2,,,,,,"lengths macros 9.0 um from bank 3; tree skew 30.5 ps SS"
outline_5to1,2026-12-24,e083377,ba_lane,groute,16.9,0.0,,158,,,,,"make groute-ba_lane, ideal clocks: 0 over the real tracks"
outline_5to1,2026-12-24,e083377,ba_lane,route,37.4,0.0,8.4,167,0,,,,"routing stage: repaired global routes +32.3/+8.3 ps, skew 42.8 ps; extracted skew 42.5 ps SS, 1,682 hold cells"
outline_5to1,2026-12-24,445007b,ba_parser,route,47.3,0.0,5.0,,0,,,,"insertion 235.2 to 251.5 ps SS, skew 16.3 ps"
outline_5to1,2026-12-24,e083377,ba_lane,eco,34.6,0.0,11.4,,1,3814,,53.4,"ECO's reroute of 963 nets left one M5 short at bank 3's pin edge, (81.02, 41.75) um; signoff --only slack,electrical: setup +38.7 ps, hold +10.8 ps, electrical pass"
outline_5to1,2026-12-24,445007b,ba_parser,eco,47.3,0.0,10.1,,0,2447,,52.7,"signoff --only slack,electrical: setup +46.6 ps, hold +9.2 ps, electrical pass"
outline_5to1_leaf_by_name,2026-12-24,e083377,camden_ba,eco,40.8,0.0,9.1,,4,,,,"leaf roots on nets named for 5.5:1: top's own skew 86.3 ps at the tree stage and 73.5 ps routed (SS); tap report not run"
outline_5to1,2026-12-24,5c7dcbb,camden_ba,cts,28.0,0.0,5.0,,,,,,"leaf roots' sources by position: top's own skew 43.2 ps SS, taps 195.9 to 198.4 ps SS"
outline_5to1,2026-12-24,5c7dcbb,camden_ba,eco,45.3,0.0,8.3,,4,,,,"581.85 x 115.56 um; routing stage 4 router violations, ECO 4; tap report PASS: spread 7.1/2.9 ps, insertion 413.4/240.8 ps, across 64.9/42.1 ps (SS/FF), worst neighbour hold +17.4 ps FF"
outline_5to1_signoff_timing,2026-12-24,5c7dcbb,camden_ba,signoff,34.4,,7.6,,,,,,"signoff --only slack,electrical on the partitions' views: both pass"
outline_merge_1_0_1,2026-12-24,48b1d2b,all,power,,,,,,,,,"merge of release 1.0.1: DEF of the default lane's and parser's 2_floorplan and 2_power identical to the release build's databases"
outline_default_leaf_by_position,2026-12-24,48b1d2b,camden_ba,eco,76.9,0.0,13.4,,0,,,,"OUTLINE=aspect55, leaf roots found by position: hub on the parser leg's second net; tap report FAIL, spread 16.2 ps SS (limit 15), insertion 397.4/235.1, across 36.1/31.5 (SS/FF)"
outline_default_leaf_nearest,2026-12-24,0a524e1,camden_ba,eco,64.0,0.0,12.4,,0,,,,"OUTLINE=aspect55, nearest pair within 15 ps first: release 1.0.1's choice; tap report PASS and equal to the release's (13.2/4.8, 397.0/231.4, 53.6/36.1 SS/FF); 5_eco DEF identical to the release build's"
outline_default_lane_eco,2026-12-24,d714ff0,ba_lane,eco,27.8,0.0,13.2,,0,,,,"OUTLINE=aspect55, ECO script with rounds on the release's routed lane: first call clean, no round; 5_eco DEF identical to the release's"
outline_5to1_top_grid,2026-12-24,6176788,camden_ba,eco,0.0,0.0,12.8,,0,,,,"M6 tracks from y = 0.062 um: routing and ECO stages 0 router violations (4 before); worst setup a scan lock-up latch borrowing 1 ps"
outline_5to1_lane_eco,2026-12-24,d714ff0,ba_lane,eco,34.6,0.0,11.4,,0,3814,23153,53.4,"ECO routes the nets of its violations again: 0 violations after two rounds (2, then 4 nets); 1 before"
outline_5to1,2026-12-24,d714ff0,camden_ba,eco,68.4,0.0,9.5,,0,4446,28885,,"581.85 x 115.56 um; leaf match kept the closest pair (29.1 ps); tap report PASS: spread 10.2/5.8, insertion 413.9/242.0, across 66.1/43.9 ps (SS/FF), worst neighbour hold +2.9 ps FF"
outline_5to1_checks,2026-12-24,d714ff0,all,checks,,,,,,,,,"utilisation lane 53.4% parser 52.7%; channels 11.934 um; SLVT 0%; hold buffers 3.47/4.00/5.42%; check-floorplan on the placed top pass; logic cells as placed 20073/12734/23209 (116235 in all)"
outline_5to1_signoff_timing,2026-12-24,d714ff0,ba_lane,signoff,38.7,,10.8,,,,,,"signoff --only slack,electrical: slack 42 of 42, electrical 13 of 13"
outline_5to1_signoff_timing,2026-12-24,e083377,ba_parser,signoff,46.6,,9.2,,,,,,"signoff --only slack,electrical: slack 36 of 36, electrical 13 of 13"
outline_5to1_signoff_timing,2026-12-24,d714ff0,camden_ba,signoff,62.1,,9.9,,,,,,"signoff --only slack,electrical on the partitions' views: slack 42 of 42, electrical 13 of 13; partition-pins and abstract-pins pass"
outline_5to1_make_signoff,2026-12-24,7aa7e1f,all,signoff,53.0,0.0,9.2,,0,,,,"make signoff OUTLINE=aspect50 from a fresh clone: every design check and own check passes at every level; FAIL only on sign-off's record (figures of release 1.0.1's outline) and the top's levels check that follows from it; flat func SS setup 53.0 ps, FF hold 9.2 ps; tap spread 10.2/5.8 ps, skew across 66.1/43.9 ps"
ci_18398df,2026-12-24,18398df,all,ci,,,,,,,,,".ci/run from a fresh clone with an empty HOME after the 5:1 outline merged: 15 passed 0 failed in 35 min"
outline_5to1_record,2026-12-24,76d3d7e,ba_lane,signoff,38.7,,10.8,,0,3813.9,23153,53.4,"signoff run --record on the build of the 5:1 default's layout inputs: SIGNOFF PASS, 28 passed, 15 figures written to runs/signoff.csv"
outline_5to1_record,2026-12-24,76d3d7e,ba_parser,signoff,46.6,,9.2,,0,2446.7,15014,52.7,"signoff run --record: SIGNOFF PASS, 27 passed, 15 figures written"
outline_5to1_record,2026-12-24,76d3d7e,camden_ba,signoff,62.1,,9.9,,0,4445.9,28885,,"signoff run --record: SIGNOFF PASS, 29 passed, 15 figures written; IR 0.79%, power 167.24 mW"
ci_e1e7c56,2026-12-24,e1e7c56,all,ci,,,,,,,,,".ci/run from a fresh clone with an empty HOME, 5:1 outline the default: 15 passed 0 failed in 35 min"
release_1_1,2026-12-24,0728e91,all,signoff,53.0,0.0,9.2,,0,,,,"make signoff from a fresh clone beside the locked limits, 87 min: SIGNOFF PASS lane 29, parser 28, top 30; own checks pass; flat func SS setup 53.0 ps, FF hold 9.2 ps; figures equal the recorded build's"
release_1_1,2026-12-24,0728e91,ba_lane,release,38.7,,10.8,,0,3813.9,23153,53.4,"signoff --release: SIGNOFF PASS, 29 passed; survivor 109 (control)"
release_1_1,2026-12-24,0728e91,ba_parser,release,46.6,,9.2,,0,2446.7,15014,52.7,"signoff --release: SIGNOFF PASS, 28 passed; survivor 18"
release_1_1,2026-12-24,0728e91,camden_ba,release,62.1,,9.9,,0,4445.9,28885,,"signoff --release: SIGNOFF PASS, 30 passed; survivor 20"
release_1_1_handoff,2026-12-24,0728e91,all,handoff,,,,,,,,,"make handoff: 55 files, SDC timing within 0.001 ps"
ci_0728e91,2026-12-24,0728e91,all,ci,,,,,,,,,".ci/run from a second fresh clone with an empty HOME, beside make signoff: 15 passed 0 failed in 34 min"
neighbour_hold,2026-12-24,0728e91,camden_ba,tap_report,,,2.9,,,,,,"read the release build of 0728e91 (make signoff from a fresh clone), no change: tap report +2.9 ps FF is ingress_data[108] into u_parser/ingress_data[108] against a reference register picked before extraction (+10.7 extracted first); flat +9.2 is the parser-internal scan path u_ingress.skid_data[53] to u_offsets.g_quad[9].value[7], the same port path reads +10.4 flat; HB4xp67 on input12381 +33.7 as a what-if"
eco_1_2_dev,2026-12-24,a332469,camden_ba_eco,signoff,10.0,,10.8,,0,4468.8,,,"ECO of release 1.2 on the development build of release 1.1's databases, configuration of 3d21a09: SIGNOFF PASS 31 passed; cells added 308, removed 40, moved 0, nets rerouted 573; flat func SS setup +4.3 ps"
eco_isolation_trial,2026-12-24,0dba645,camden_ba_eco,signoff,17.3,,10.8,,,,,,"branch commit 0dba645 (not on main) on a copy of the development build: existing nets that take new loads hand them to one BUFx6f beside the driver; signoff --only timing SIGNOFF PARTIAL 8 passed; flat func SS +17.1 ps; worst existing path +60.8 ps"
release_1_2,2026-12-24,ea4a9a0,all,signoff,10.0,,10.8,,0,4468.8,29153,,"make signoff from a fresh clone beside the locked limits: SIGNOFF PASS ba_lane 29, ba_parser 28, camden_ba 30, camden_ba_eco 31, own checks passed, 148 min; --release PASS on all four; make handoff 57 files; ECO cells added 308 removed 40 moved 0 nets rerouted 573"
ci_ea4a9a0,2026-12-24,ea4a9a0,all,ci,,,,,,,,,".ci/run from a second fresh clone with an empty HOME, beside make signoff: 18 passed 0 failed in 44 min"
eco_1_2_1_dev,2026-12-25,3be84c0,camden_ba_eco,signoff,60.1,,10.6,,0,4484.5,,,"reworked ECO stage (isolation at the strongest copy with a second buffer on long branches, clock gate on the drop registers' trunk, read gates beside their registers, hold round at 12 ps) on a copy of release 1.2's release build: signoff --record SIGNOFF PASS 30 passed; eco-path-compare FAIL 1417 endpoints at SS, 35 at FF"
eco_1_2_1_hold14,2026-12-25,ff2d81b,camden_ba_eco,timing,,,11.2,,,,,,"hold round at 14 ps, 10 scan inputs buffered: signoff --only timing on the development build, stopped by hand after its slack and corner checks had passed, so no verdict; its FF hold report read 11.2 ps"
release_1_2_1,2026-12-25,f2ad809,all,signoff,59.8,,11.2,,0,4485,,,"make signoff SIGNOFF_FLAGS=--release from a fresh clone beside the locked limits: SIGNOFF PASS ba_lane 29, ba_parser 28, camden_ba 30, camden_ba_eco 31, own checks passed, 144 min; make handoff 57 files; ECO cells added 442 removed 40 moved 0 nets rerouted 710; flat func SS +53.0 ps; skew across 63.3/43.0 ps; eco-path-compare FAIL 1427 and 35 endpoints"
raw_reset_crossings,2026-12-25,6d391cd,all,signoff,59.8,,11.2,,0,4485,,,"fresh clone of d5110f5 built in full (release 1.2.1 inputs), signed off with 6d391cd's narrowed raw-reset crossing entries: make signoff SIGNOFF_FLAGS=--release SIGNOFF PASS ba_lane 29, ba_parser 28, camden_ba 30, camden_ba_eco 31, own checks passed, 89 min without builds; crossings 643, 39, 1712, 1720; seeded top (two cross-domain raw resets) fails crossings with 2 unlisted"
