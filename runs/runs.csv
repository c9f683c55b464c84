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
