run,date,commit,revision,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
place-1-base,2026-12-22,142d94f-dirty,base,place,-1.305,-65.920,-0.276,,,1803493,96.4,spine 770 um as planned; timed with scan_en left free
place-1-final,2026-12-22,142d94f-dirty,final,place,-2.486,-1905.084,-0.284,,,1846231,98.7,spine 770 um as planned; timed with scan_en left free
place-2-base,2026-12-22,142d94f-dirty,base,place,-1.545,-668.869,-0.172,,,1830056,56.9,spine 1320 um sized from the final revision
place-2-final,2026-12-22,142d94f-dirty,final,place,-1.184,-362.644,-0.243,,,1867365,58.1,spine 1320 um sized from the final revision
check-r90,2026-12-22,142d94f-dirty,base,check-floorplan,,,,,,,,ring_2 turned R90 in the placed DEF; 4 of 80 checks fail as intended
synth-size-20-base,2026-12-22,de51e32,base,synth,,,,,,,,142262 cells at NUM_CHANNELS 20 (registers kept)
synth-size-20-final,2026-12-22,de51e32,final,synth,,,,,,,,144150 cells at NUM_CHANNELS 20
synth-size-8-base,2026-12-22,de51e32,base,synth,,,,,,1109000,,102982 cells at NUM_CHANNELS 8; cell area without macros
synth-size-8-final,2026-12-22,de51e32,final,synth,,,,,,1143000,,104926 cells at NUM_CHANNELS 8; cell area without macros
