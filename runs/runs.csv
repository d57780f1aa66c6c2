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
synth-margin-0-final,2026-12-22,5710096-dirty,final,place,-1.427,-479.633,,,,1403739,43.7,synthesis at the SDC's uncertainty; trial spine 1320 um
synth-margin-1.0-final,2026-12-22,5710096-dirty,final,place,-0.582,-17.988,,,,1403739,43.7,clk_core 1.0 ns tighter in synthesis only; 109339 cells against 105273
spine-984-final,2026-12-22,5710096-dirty,final,place,-1.081,-146.295,,,,1389500,58.0,spine 984 um sized from the final revision at eight channels
route-1-final,2026-12-22,5710096-dirty,final,global-route,0.656,0.000,0.148,11699,,1484441,62.0,adjustments 0.6 0.45 0.2 0.15; all overflowing edges had free tracks
route-2-final,2026-12-22,5710096-dirty,final,global-route,0.618,0.000,0.150,5542,0,1483519,62.0,adjustments 0.45 0.35 0.1 0.1; detailed route clean
route-3-final,2026-12-22,5710096-dirty,final,final,0.703,0.000,0.136,925,0,1487932,62.1,adjustments 0.35 0.25 0.1 0.1; eco hold margin 0.05 ns
route-3-base,2026-12-22,5710096-dirty,base,final,0.529,0.000,0.141,4539,0,1449984,60.6,adjustments 0.35 0.25 0.1 0.1
signoff-slack-1-base,2026-12-22,5710096-dirty,base,signoff,-2.468,,0.022,,,,,shift setup and recovery on rst_core_n; 480 SRAM dout pins over 27.56 fF; 39 ports unbuffered
crossings-1-base,2026-12-22,5710096-dirty,base,signoff,,,,,,,,132 crossings unlisted; 13 of 13 items pass once listed
route-4-base,2026-12-22,eb9cb9f-dirty,base,final,0.640,0.000,0.140,879,0,1438254,60.1,solver RTL of 14cbe25; port buffers; test inputs free in repair
route-4-final,2026-12-22,eb9cb9f-dirty,final,final,0.513,0.000,0.142,614,0,1471903,61.5,solver RTL of 14cbe25; port buffers; test inputs free in repair
signoff-slack-2-base,2026-12-22,eb9cb9f-dirty,base,signoff,-2.510,,-0.135,,,,,471 SRAM dout pins over 27.56 fF; shift setup recovery and removal on reset pins
signoff-slack-2-final,2026-12-22,eb9cb9f-dirty,final,signoff,-2.812,,0.118,,,,,465 SRAM dout pins over 27.56 fF; din slew 1.699 ns; shift setup on rst_core_n
route-5-base,2026-12-22,eb9cb9f-dirty,base,final,0.622,0.000,0.134,270,0,1444246,60.3,rows in the macro channels under soft blockages
route-5-final,2026-12-22,eb9cb9f-dirty,final,final,0.340,0.000,0.130,303,0,1486218,62.1,rows in the macro channels under soft blockages
signoff-slack-3-base,2026-12-22,eb9cb9f-dirty,base,signoff,-2.470,,-0.029,,,,,SRAM clock pin slew 1.689 ns at prompt_fifo; shift setup and removal on reset pins
signoff-slack-3-final,2026-12-22,eb9cb9f-dirty,final,signoff,-0.647,,0.111,,,,,electrical passes; shift setup rst_core_n to clk_ahb under the 9.259 ns crossing bound
route-6-base,2026-12-22,eb9cb9f-dirty,base,final,0.658,0.000,0.143,225,0,1451503,60.6,clock buffers at the SRAM clock pins; delay cells at the reset synchronizers
route-6-final,2026-12-22,eb9cb9f-dirty,final,final,0.774,0.000,0.137,308,0,1495551,62.5,clock buffers at the SRAM clock pins; delay cells at the reset synchronizers
signoff-slack-4-base,2026-12-22,eb9cb9f-dirty,base,signoff,-1.705,,0.123,,,,,electrical passes; shift setup rst_core_n to clk_ahb under the 9.259 ns crossing bound
signoff-slack-4-final,2026-12-22,eb9cb9f-dirty,final,signoff,-0.191,,0.132,,,,,electrical passes; shift setup rst_core_n to clk_ahb under the 9.259 ns crossing bound
check-clock-placed,2026-12-22,eb9cb9f-dirty,base,clock-report,,,,,,,,placed DEF before the tree; clk_core port registers 30.6 ns from the mean; exits 1 as intended
check-outline-norows,2026-12-22,eb9cb9f-dirty,base,outline-report,,,,,,,,placed DEF without ROW lines; exits 1 as intended
check-compare-moved-pin,2026-12-22,eb9cb9f-dirty,final,compare-outline,,,,,,,,adc_i[0] moved by one pin pitch; 1 difference; exits 1 as intended
equivalence-1-base,2026-12-22,6982275-dirty,base,equivalence,,,,,,,,routed and placed netlists equal to the RTL with scan held off; 24 and 25 s
equivalence-1-final,2026-12-22,6982275-dirty,final,equivalence,,,,,,,,routed netlist equal to the RTL with scan held off; 26 s
equivalence-gate-base,2026-12-22,6982275-dirty,base,equivalence,,,,,,,,one and2_1 turned into or2_1 in a netlist copy; no proof after 156 s; fails as intended
scan-shift-1-base,2026-12-22,6982275-dirty,base,scan-shift,,,,,,,,16 of 16 chains shift their reported length (51 to 1790 flops); 2 s
scan-shift-1-final,2026-12-22,6982275-dirty,final,scan-shift,,,,,,,,16 of 16 chains shift their reported length (51 to 1850 flops); 3 s
scan-shift-cut-base,2026-12-22,6982275-dirty,base,scan-shift,,,,,,,,chain 7 cut at its 227th flop in a netlist copy; 15 passed and 1 failed; exits 1 as intended
scan-shift-short-base,2026-12-22,6982275-dirty,base,scan-shift,,,,,,,,chain report copy with chain 3 one flop short; pattern arrived after 1789 shifts; exits 1 as intended
four-state-1-base,2026-12-22,6982275-dirty,base,four-state,,,,,,,,no unknown control output after power-up and each reset; 4229 clk_core cycles checked
four-state-1-final,2026-12-22,6982275-dirty,final,four-state,,,,,,,,no unknown control output after power-up and each reset; 4229 clk_core cycles checked
four-state-unreset-base,2026-12-22,6982275-dirty,base,four-state,,,,,,,,record stream's space count without reset in an RTL copy; dma_valid unknown from 3120.6 ns; exits 1 as intended
signoff-full-1-base,2026-12-22,6982275,base,signoff,0.532,,0.123,,0,1405502,,20 checks pass; drc lvs ir power routing electrical equiv rtl crossings pass; bench clocks sdc structure fail
clock-report-old-base,2026-12-22,f88e542-dirty,base,clock-report,,,,,,,,routed base of route-6 extracted with the SPEF read back; clock pin slew at typical 693.7 ps; 164 pins over 150 ps; exits 1
route-7-base,2026-12-22,f88e542-dirty,base,final,0.689,0.000,0.136,202,0,1437201,60.0,SRAM clock pins on branches of their own beside the read registers' leaf
route-7-final,2026-12-22,f88e542-dirty,final,final,0.359,0.000,0.141,356,0,1483584,62.0,SRAM clock pins on branches of their own beside the read registers' leaf
density-0.62-final,2026-12-22,f88e542-dirty,final,global-route,0.504,0.000,0.150,528,,1472727,61.5,placement density 0.62 against 0.66; overflow rose from 356; not kept
clock-report-1-base,2026-12-22,f88e542-dirty,base,clock-report,,,,,,,,clock pin slew at typical 116.7 ps; 0 pins over; SRAM clocks 0.16 to 0.75 ns after the register mean at ss
clock-report-1-final,2026-12-22,f88e542-dirty,final,clock-report,,,,,,,,clock pin slew at typical 113.1 ps; 0 pins over; SRAM clocks 0.16 to 0.80 ns after the register mean at ss
signoff-layout-1-base,2026-12-22,f88e542-dirty,base,signoff,0.780,,0.137,,0,,,8 of 8 layout checks pass; clock slew 117.96 ps at typical
signoff-layout-1-final,2026-12-22,f88e542-dirty,final,signoff,0.442,,0.126,,0,,,7 of 8 pass; antenna fails on two met4 nets into los_1.u_sram din0; clock slew 111.64 ps
route-8-base,2026-12-22,7962375,base,final,0.530,0.000,0.140,539,0,1444403,60.3,rebuilt from the RTL with the host ready handshake and start-state fixes and exact aid scaling
route-8-final,2026-12-22,7962375,final,final,0.640,0.000,0.135,428,0,1493541,62.4,rebuilt from the same RTL; outlines and 171 pins identical
ant-1-base,2026-12-22,9fa67cf-dirty,base,final,0.225,0.000,0.142,612,0,1452581,60.7,438 SRAM inputs buffered where the driver lay over 15 um away; flow checks pass
ant-1-final,2026-12-22,9fa67cf-dirty,final,final,0.669,0.000,0.138,493,0,1491234,62.3,439 SRAM inputs buffered where the driver lay over 15 um away; flow checks pass
signoff-ant-1-base,2026-12-22,9fa67cf-dirty,base,signoff,0.148,,0.137,,0,,,antenna routing slack electrical pass; antenna 0 nets against 2 before
signoff-ant-1-final,2026-12-22,9fa67cf-dirty,final,signoff,0.787,,0.112,,0,,,antenna 0 nets; fails only on the stale pending row; routing slack electrical pass
ant-2-base,2026-12-22,9e4e54c-dirty,base,final,0.399,0.000,0.140,631,0,1459821,61.0,451 SRAM inputs buffered where any pin of the net lies over 15 um away; 50 edge-strip inputs out of reach; kept
ant-2-final,2026-12-22,9e4e54c-dirty,final,final,0.565,0.000,0.140,497,0,1491567,62.3,454 SRAM inputs buffered by the same rule; 50 out of reach; kept
signoff-ant-2-base,2026-12-22,9e4e54c-dirty,base,signoff,0.673,,0.128,,0,,,antenna routing slack electrical pass; longest met4 into a buffered SRAM input 11.6 um
signoff-ant-2-final,2026-12-22,9e4e54c-dirty,final,signoff,0.626,,0.128,,0,,,antenna 0 nets; fails only on the stale pending row tdcp-final:antenna:nets; routing slack electrical pass
signoff-full-2-base,2026-12-22,a84f9a4,base,signoff,0.541,,0.137,538,0,1444403,,bench coverage gatesim slack clocks lvs ir power routing pass; drc 0 markers; antenna 2 nets and sdc shift adc fail; run ended before its verdict
ci-1,2026-12-22,d1d6761,both,ci,0.399,,0.140,,0,,,make ci in a fresh clone with an empty HOME: 17 passed and 0 failed in 26 minutes; flow final wns 0.565
gr-t1-base,2026-12-22,eddef51-dirty,base,global_route,0.545,0.000,0.150,174,,,,placement routes aimed at 90% of the tracks
gr-t2-base,2026-12-22,eddef51-dirty,base,global_route,0.564,0.000,0.150,382,,,,placement density 0.60
gr-t5-base,2026-12-22,eddef51-dirty,base,global_route,0.451,0.000,0.150,168,,,,density 0.60 and routes aimed at 90%
route-9-base,2026-12-22,72177a2,base,final,0.569,0.000,0.143,174,0,1452444,60.7,routes aimed at 90% of the tracks in placement; router DRC and antennas 0
route-9-final,2026-12-22,72177a2,final,final,0.817,0.000,0.139,246,0,1496258,62.5,routes aimed at 90% of the tracks in placement; router DRC and antennas 0
place-10-base,2026-12-22,72177a2,base,place,-0.708,-2.294,0.231,,,1351784,56.5,placed cell area that fixed the outline; 80 floorplan checks pass
place-10-final,2026-12-22,72177a2,final,place,-0.787,-40.559,0.060,,,1395795,58.3,placed cell area that fixed the outline; 80 floorplan checks pass
clock-report-3-base,2026-12-22,0fe44db,base,clocks,,,,,,,,clk_core mean 3.874 ns at ss with the kit's rules per corner; port registers within 0.075 ns; worst clock-pin slew 129.1 ps at tt
clock-report-3-final,2026-12-22,0fe44db,final,clocks,,,,,,,,clk_core mean 3.938 ns at ss; port registers within 0.106 ns; worst clock-pin slew 122.6 ps at tt
release-1-base,2026-12-22,72177a2,base,signoff,0.708,,0.103,,0,1406443,,make signoff from a clean clone: SIGNOFF OPEN; 27 checks pass incl. drc lvs ir gatesim equiv timing; mutants open at 25 of 30
gr-t6-final,2026-12-22,5bf467e-dirty,final,global_route,0.452,0.000,0.150,284,,,,soft blockages 30 um deep at the spine end of each macro channel; worse than 246; dropped
release-2-base,2026-12-22,050c72b,base,signoff,0.708,,0.103,,0,1406443,,make signoff from a clean clone: SIGNOFF PASS 28 checks
release-2-final,2026-12-22,050c72b,final,signoff,0.789,,0.136,,0,1450300,,make signoff from a clean clone: SIGNOFF PASS 28 checks
gr-t7-final,2026-12-22,050c72b-dirty,final,global_route,0.412,0.000,,220,,,,placer route target 0.8 in place of 0.9: overflow 246 to 220 but WNS 0.558 to 0.412; not taken
gr-t8-final,2026-12-22,050c72b-dirty,final,detail_place,,,,,,,,hard blockage one gcell wide along both spine edges: detailed placement failed (DPL-0033 taps under the blockage); not taken
ci-2,2026-12-22,050c72b,both,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 17 steps passed; 0 failed
gr-base-3,2026-12-22,e201b9b,base,global_route,0.545,0.000,0.150,174,,1448881,60.5,committed flow rebuilt on a new machine: same overflow as route-9
gr-final-3,2026-12-22,e201b9b,final,global_route,0.558,0.000,0.150,246,,1494100,62.4,committed flow rebuilt on a new machine: same overflow as route-9
gr-t9-final,2026-12-22,e201b9b-dirty,final,global_route,0.478,0.000,0.150,117,,1490537,62.2,met4 straps at 54.28 um per net in place of 27.14
gr-t10-base,2026-12-22,e201b9b-dirty,base,global_route,0.477,0.000,0.150,27,,1451955,60.6,t9 and placer route target 0.8
gr-t10-final,2026-12-22,e201b9b-dirty,final,global_route,0.346,0.000,0.150,84,,1491066,62.3,t9 and placer route target 0.8
gr-t11-base,2026-12-22,e201b9b-dirty,base,global_route,0.626,0.000,0.150,12,,1457205,60.9,t10 and the channels below los_0 and ring_1 13.8 um taller
gr-t11-final,2026-12-22,e201b9b-dirty,final,global_route,0.444,0.000,0.150,18,,1494218,62.4,t10 and the channels below los_0 and ring_1 13.8 um taller; 278 SRAM input buffers moved into the spine after the tree
gr-t12-base,2026-12-22,e201b9b-dirty,base,global_route,0.090,0.000,0.150,6,,1445374,60.4,t11 and the SRAM input buffers fixed beside their pins
gr-t12-final,2026-12-22,e201b9b-dirty,final,global_route,0.511,0.000,0.150,7,,1502687,62.8,t11 and the SRAM input buffers fixed beside their pins
gr-t13-base,2026-12-22,e201b9b-dirty,base,global_route,0.313,0.000,0.150,33,,1448379,60.3,t12 and columns stepped out to the gcell grid: west mouth cleared but more single tracks in the spine
gr-t13-final,2026-12-22,e201b9b-dirty,final,global_route,0.768,0.000,0.150,19,,1496807,62.3,t12 and columns stepped out to the gcell grid: west mouth cleared but more single tracks in the spine
gr-t14-base,2026-12-22,e201b9b-dirty,base,global_route,0.310,0.000,0.150,10,,1458720,60.7,t13 and met4 straps at 108.56 um per net
gr-t14-final,2026-12-22,e201b9b-dirty,final,global_route,0.328,0.000,0.150,10,,1495521,62.3,t13 and met4 straps at 108.56 um per net
gr-t15-base,2026-12-22,e201b9b-dirty,base,global_route,0.462,0.000,0.150,10,,1445410,60.2,t14 and strap offset 40.71 um: no strap in the gcell columns at the spine's edges
gr-t15-final,2026-12-22,e201b9b-dirty,final,global_route,0.566,0.000,0.150,7,,1500485,62.5,t14 and strap offset 40.71 um: no strap in the gcell columns at the spine's edges
gr-t16-base,2026-12-22,e201b9b-dirty,base,global_route,0.479,0.000,0.150,7,,1474758,61.4,t15 and placer route target 0.75: taken (commit 54971b5)
gr-t16-final,2026-12-22,e201b9b-dirty,final,global_route,0.265,0.000,0.150,1,,1487467,61.9,t15 and placer route target 0.75: taken (commit 54971b5)
gr-t17-base,2026-12-22,e201b9b-dirty,base,global_route,0.182,0.000,0.150,7,,1445224,60.2,t15 and placement density 0.62: not taken
gr-t17-final,2026-12-22,e201b9b-dirty,final,global_route,0.148,0.000,0.150,16,,1494975,62.2,t15 and placement density 0.62: not taken
gr-t18-base,2026-12-22,e201b9b-dirty,base,global_route,,,,10,,,,t15 with 200 congestion rounds in the router: unchanged
gr-t18-final,2026-12-22,e201b9b-dirty,final,global_route,,,,7,,,,t15 with 200 congestion rounds in the router: unchanged
gr-t19-base,2026-12-22,54971b5-dirty,base,global_route,0.482,0.000,0.150,10,,1461226,60.8,channel below ring_1 20.7 um taller in place of 13.8: not taken
gr-t19-final,2026-12-22,54971b5-dirty,final,global_route,0.478,0.000,0.150,8,,1501523,62.5,channel below ring_1 20.7 um taller in place of 13.8: not taken
gr-t20-base,2026-12-22,54971b5-dirty,base,global_route,0.295,0.000,0.150,4,,1454685,60.6,east column one more gcell out (gap 10.58 um): ring_1 mouth still one track over; not taken
gr-t20-final,2026-12-22,54971b5-dirty,final,global_route,0.560,0.000,0.143,6,,1496941,62.3,east column one more gcell out (gap 10.58 um): ring_1 mouth still one track over; not taken
gr-t21-base,2026-12-22,54971b5-dirty,base,global_route,0.337,0.000,0.150,15,,1465430,61.0,global route of release-3's clock-tree database with no timing priority for nets: worse than 8; not taken
gr-t21-final,2026-12-22,54971b5-dirty,final,global_route,0.545,0.000,0.150,5,,1489833,62.0,global route of release-3's clock-tree database with no timing priority for nets: worse than 4; not taken
gr-t22-base,2026-12-22,54971b5-dirty,base,global_route,0.457,0.000,0.150,16,,1451924,60.4,517 SRAM wrapper read registers started at their channel mouths before legalization: 12 tracks at the east edge; not taken
gr-t22-final,2026-12-22,54971b5-dirty,final,global_route,0.315,0.000,0.150,32,,1483618,61.8,517 SRAM wrapper read registers started at their channel mouths before legalization: 21 tracks at the east edge; not taken
release-3-base,2026-12-22,54971b5,base,signoff,0.510,,0.133,8,0,1420270,56.3,make signoff from a clean clone: SIGNOFF PASS 28 checks; router DRC 0; utilization placed over 2402209 um2 of spine rows
release-3-final,2026-12-22,54971b5,final,signoff,0.811,,0.134,4,0,1445554,58.1,make signoff from a clean clone: SIGNOFF PASS 28 checks; router DRC 0; utilization placed over 2402209 um2 of spine rows
ci-3,2026-12-22,a0965c5,both,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 17 steps passed; 0 failed (21:44 to 22:16)
gr-t23-final,2026-12-23,e385803-dirty,final,global_route,0.224,0.000,0.150,44,,1494742,62.2,placer route target 70% of the tracks: 44 tracks; not taken
gr-rerun-base,2026-12-23,e385803-dirty,base,global_route,0.304,0.000,0.150,8,,1463691,60.9,committed flow rerun at eight threads from synthesis: 8 tracks as in release-3
gr-t24-base,2026-12-23,e385803-dirty,base,global_route,0.276,0.000,0.150,6,,1451694,60.4,no met4 strap within 100 um of the spine's east edge: 6 tracks; not taken
gr-t24-final,2026-12-23,e385803-dirty,final,global_route,0.397,0.000,0.150,4,,1496557,62.3,no met4 strap within 100 um of the spine's east edge: ring_1 mouth cleared but 4 tracks in the solver; not taken
gr-t25-base,2026-12-23,e385803-dirty,base,global_route,0.519,0.000,0.150,6,,1464948,61.0,t24 with met4 straps at 217.12 um per net: 6 tracks; not taken
gr-t25-final,2026-12-23,e385803-dirty,final,global_route,0.507,0.000,0.150,5,,1492648,62.1,t24 with met4 straps at 217.12 um per net: 5 tracks; not taken
gr-t26-base,2026-12-23,e385803-dirty,base,global_route,-0.089,-0.089,0.150,1,,1448744,60.3,met4 straps at 434.24 um per net (four in the spine): 1 track but recovery slack -0.089 ns; not taken
gr-t26-final,2026-12-23,e385803-dirty,final,global_route,0.586,0.000,0.150,3,,1514421,63.0,met4 straps at 434.24 um per net (four in the spine): 3 tracks; one strap straddled two gcell columns; not taken
gr-t27-base,2026-12-23,e385803-dirty,base,global_route,0.338,0.000,0.150,7,,1456214,60.6,met4 straps at 427.8 um per net each inside one gcell column: 7 tracks; kept with t28
gr-t27-final,2026-12-23,e385803-dirty,final,global_route,0.482,0.000,0.150,3,,1507680,62.8,met4 straps at 427.8 um per net each inside one gcell column: 3 tracks; kept with t28
gr-t28-base,2026-12-23,e385803-dirty,base,global_route,0.582,0.000,0.150,1,,1465926,61.0,t27 with the east column one gcell further out: 1 track at ring_1's mouth; taken in 44883ef
gr-t28-final,2026-12-23,e385803-dirty,final,global_route,0.396,0.000,0.150,1,,1497994,62.4,t27 with the east column one gcell further out: 1 track beside a strap; taken in 44883ef
gr-t29-base,2026-12-23,e385803-dirty,base,global_route,0.235,0.000,0.150,4,,1451659,60.4,t27 with the east column two gcells further out: 4 tracks; not taken
gr-t29-final,2026-12-23,e385803-dirty,final,global_route,0.659,0.000,0.150,2,,1495434,62.3,t27 with the east column two gcells further out: 2 tracks; not taken
gr-t30-base,2026-12-23,e385803-dirty,base,global_route,0.045,0.000,0.150,0,,1439125,59.9,t28 with the spine's east 100 um beside the ring held to 50% cells in global placement: no overflow; not taken
gr-t30-final,2026-12-23,e385803-dirty,final,global_route,0.421,0.000,0.150,2,,1502889,62.6,t28 with the spine's east 100 um beside the ring held to 50% cells in global placement: 2 tracks at los_0's mouth; not taken
gr-t31-base,2026-12-23,e385803-dirty,base,global_route,0.408,0.000,0.150,4,,1447262,60.2,t30 with the west column one gcell further out: 4 tracks; not taken
gr-t31-final,2026-12-23,e385803-dirty,final,global_route,0.613,0.000,0.150,2,,1495698,62.3,t30 with the west column one gcell further out: 2 tracks; not taken
gr-t32-base,2026-12-23,e385803-dirty,base,global_route,0.291,0.000,0.150,6,,1449413,60.3,t30 with the channel below los_0 20.7 um taller: 6 tracks; not taken
gr-t32-final,2026-12-23,e385803-dirty,final,global_route,0.297,0.000,0.150,2,,1490678,62.1,t30 with the channel below los_0 20.7 um taller: 2 tracks; not taken
gr-t33-base,2026-12-23,e385803-dirty,base,global_route,0.250,0.000,0.111,6,,1441435,60.0,t30 with the band held to 65%: 6 tracks; not taken
gr-t33-final,2026-12-23,e385803-dirty,final,global_route,0.084,0.000,0.150,5,,1495619,62.3,t30 with the band held to 65%: 5 tracks; not taken
gr-t34-base,2026-12-23,e385803-dirty,base,global_route,-0.054,-0.054,0.150,3,,1452099,60.4,t28 with the straps in two pairs 69 um apart (645 and 714 um; 1280 and 1349 um): 3 tracks at ring_1's mouth and recovery slack -0.054 ns; not taken
gr-t34-final,2026-12-23,e385803-dirty,final,global_route,0.561,0.000,0.150,1,,1504083,62.6,t28 with the straps in two pairs 69 um apart (645 and 714 um; 1280 and 1349 um): 1 track at ring_1's mouth; not taken
gr-t35-base,2026-12-23,e385803-dirty,base,global_route,0.486,0.000,0.150,2,,1443229,60.1,t34 with the band of t30: 2 tracks; not taken
gr-t35-final,2026-12-23,e385803-dirty,final,global_route,0.299,0.000,0.150,7,,1501905,62.5,t34 with the band of t30: 7 tracks; not taken
gr-t36-base,2026-12-23,e385803-dirty,base,global_route,0.405,0.000,0.150,1,,1452831,60.5,t30 with the band beside ring_1 and ring_2 only: 1 track beside a strap; not taken
gr-t36-final,2026-12-23,e385803-dirty,final,global_route,0.544,0.000,0.150,2,,1505919,62.7,t30 with the band beside ring_1 and ring_2 only: 2 tracks; not taken
gr-t37-base,2026-12-23,e385803-dirty,base,global_route,0.676,0.000,0.150,40,,1452903,60.5,t28 with the phase-delta unit's and ring wrappers' registers in a region beside ring_1 and ring_2: 40 tracks; not taken
gr-t37-final,2026-12-23,e385803-dirty,final,global_route,0.375,0.000,0.133,94,,1502136,62.5,t28 with the phase-delta unit's and ring wrappers' registers in a region beside ring_1 and ring_2: 94 tracks; not taken
release-4-base,2026-12-23,44883ef,base,signoff,0.777,,0.119,1,0,1422403,56.3,make signoff from a clean clone: SIGNOFF PASS 28 checks; router DRC 0; IR drop 0.920%; utilization placed over 2402209 um2 of spine rows
release-4-final,2026-12-23,44883ef,final,signoff,0.576,,0.132,1,0,1454187,58.1,make signoff from a clean clone: SIGNOFF PASS 28 checks; router DRC 0; IR drop 0.757%; utilization placed over 2402209 um2 of spine rows
ci-4,2026-12-23,44883ef,both,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 17 steps passed; 0 failed (00:33 to 00:58)
gr-t38-base,2026-12-23,d94a84b-dirty,base,global_route,0.253,0.000,0.150,3,,1454960,60.6,west column's lower macro edges 0.8 um below a gcell line in place of the upper edges 0.8 um above: 3 tracks (ring_1's mouth and strap columns); not taken
gr-t38-final,2026-12-23,d94a84b-dirty,final,global_route,0.583,0.000,0.150,3,,1500047,62.4,west column's lower macro edges 0.8 um below a gcell line: 3 tracks (ring_1's mouth and los_1's channel); not taken
gr-t39-base,2026-12-23,d94a84b-dirty,base,global_route,0.388,0.000,0.150,7,,1454586,60.6,t38 with the east band of t30: 7 tracks (los_0's mouth); not taken
gr-t39-final,2026-12-23,d94a84b-dirty,final,global_route,0.526,0.000,0.144,5,,1494860,62.2,t38 with the east band of t30: 5 tracks (los_0's mouth); not taken
gr-t40-base,2026-12-23,d94a84b-dirty,base,global_route,0.027,0.000,0.150,4,,1452079,60.4,straps of t34 with adjustments of 4/15 on met2 and 1/7 on met4: 4 tracks; not taken
gr-t40-final,2026-12-23,d94a84b-dirty,final,global_route,0.505,0.000,0.150,6,,1502744,62.6,straps of t34 with adjustments of 4/15 on met2 and 1/7 on met4: 6 tracks; not taken
gr-t41-base,2026-12-23,44883ef,base,global_route,0.689,0.000,0.150,3,,1469940,61.2,global routing stage alone on release-4's tree with adjustments of 4/15 on met2 and 1/7 on met4: 3 tracks (1 before); not taken
gr-t41-final,2026-12-23,44883ef,final,global_route,0.664,0.000,0.150,3,,1498077,62.4,global routing stage alone on release-4's tree with adjustments of 4/15 on met2 and 1/7 on met4: 3 tracks (1 before); not taken
gr-seed2-base,2026-12-23,d94a84b-dirty,base,global_route,0.267,0.000,0.150,3,,1437894,59.9,committed flow with the global placer's seed 2 in place of 1: 3 tracks; with the adjustments of t41 5
gr-seed2-final,2026-12-23,d94a84b-dirty,final,global_route,0.341,0.000,0.150,0,,1512350,63.0,committed flow with the global placer's seed 2 in place of 1: no overflow; with the adjustments of t41 6
gr-seed3-base,2026-12-23,d94a84b-dirty,base,global_route,0.291,0.000,0.150,4,,1443255,60.1,committed flow with the global placer's seed 3 in place of 1: 4 tracks; with the adjustments of t41 10
gr-seed3-final,2026-12-23,d94a84b-dirty,final,global_route,0.500,0.000,0.150,13,,1504748,62.6,committed flow with the global placer's seed 3 in place of 1: 13 tracks; with the adjustments of t41 13
gr-lr-base,2026-12-23,68aae00,base,global_route,0.582,0.000,0.150,0,,1465932,61.0,global routing stage with layer repair alone on release-4's tree: 1 track before the repair; none after 2 moves tried
gr-lr-final,2026-12-23,68aae00,final,global_route,0.396,0.000,0.150,0,,1497994,62.4,global routing stage with layer repair alone on release-4's tree: 1 track before the repair; none after 2 moves tried
gr-lr-seed2-base,2026-12-23,d94a84b-dirty,base,global_route,0.267,0.000,0.150,0,,1437913,59.9,layer repair on the tree of gr-seed2-base: 3 tracks to none in 7 moves tried
gr-lr-seed3-base,2026-12-23,d94a84b-dirty,base,global_route,0.291,0.000,0.150,0,,1443252,60.1,layer repair on the tree of gr-seed3-base: 4 tracks to none in 16 moves tried
gr-lr-seed3-final,2026-12-23,d94a84b-dirty,final,global_route,0.500,0.000,0.150,2,,1504763,62.6,layer repair on the tree of gr-seed3-final: 13 tracks to 2 in 60 moves tried; the 2 lie at los_0's lower corner where both horizontal layers are full
ci-5,2026-12-23,68aae00,both,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 17 steps passed; 0 failed; the flow check read no global-route overflow in either revision (04:20 to 04:47)
release-5-base,2026-12-23,68aae00,base,signoff,0.788,,0.120,0,0,1422250,56.3,make signoff from a clean clone: SIGNOFF PASS 28 checks; global route without overflow after layer repair (1 track before); router DRC 0; IR drop 0.921%; utilization placed over 2402209 um2
release-5-final,2026-12-23,68aae00,final,signoff,0.576,,0.134,0,0,1454230,58.1,make signoff from a clean clone: SIGNOFF PASS 28 checks; global route without overflow after layer repair (1 track before); router DRC 0; IR drop 0.757%; utilization placed over 2402209 um2
units-1,2026-12-23,3a4c4b7,both,synth,,,,,,,,make units: synthesis with each module kept as a group of cells and optimized across borders; totals equal the flat synthesis (105891 base; 108822 final); solver 51024 / 53572; loop engine 25344 / 25099; channels 23915 / 24607
views-1-base,2026-12-23,d6f4998,base,views,,,,,,,,views from the release-5 layout: functional models at ss tt ff and shift models at ss ff; model check 0 faults at 20 ps (largest 9.6 ps; resets not judged and up to 3.8 ns looser); abstract check 0 faults with met1 to met4 covered and the met5 supply pins open
views-1-final,2026-12-23,d6f4998,final,views,,,,,,,,views from the release-5 layout: functional models at ss tt ff and shift models at ss ff; model check 0 faults at 20 ps (largest 10.3 ps; resets not judged and up to 3.4 ns looser); abstract check 0 faults and identical to the base abstract
bench-solve-base,2026-12-23,19244f1,base,bench,,,,,,,,sign-off command's bench and coverage and mutants groups on 4 cores: mutants 27 of 30; control 20 of 20; lines 95.5%; branches 92.0%; bench_max_solve_cycles 312 (960 s)
bench-solve-final,2026-12-23,19244f1,final,bench,,,,,,,,sign-off command's bench and coverage and mutants groups on 4 cores: mutants 27 of 30; control 20 of 20; lines 97.7%; branches 95.4%; bench_max_solve_cycles 612 with an exclusion (914 s)
solve-bound-base,2026-12-23,f9d74bf,base,solve_bound,,,,,,,,make solve-bound in four states: 384 cycles at 20 channels and 408 at 24 in the workload and integrity runs alike; bound 1000
solve-bound-final,2026-12-23,f9d74bf,final,solve_bound,,,,,,,,make solve-bound in four states: 493 (workload) and 732 (integrity with an exclusion) cycles at 20 channels; 533 and 772 at 24; bound 1000
clock-t0-base,2026-12-23,72e7a8f,base,global_route,0.582,0.000,0.150,0,,1465932,61.0,none: clock tree stage and global route of the release-5 flow on its placement; reports equal release-5; clk_core at ss 3.995 to 4.263 ns (mean 4.131) by the global-route estimate; overflow before layer repair 1
clock-t0-final,2026-12-23,72e7a8f,final,global_route,0.396,0.000,0.150,0,,1497994,62.4,none: clock tree stage and global route of the release-5 flow on its placement; reports equal release-5; clk_core at ss 3.652 to 3.931 ns (mean 3.774) by the global-route estimate; overflow before layer repair 1
clock-t1-base,2026-12-23,72e7a8f-dirty,base,global_route,0.144,0.000,0.150,3,,1449520,60.3,clock tree slew aim 0.2 ns at the registers; clk_core at ss 3.815 to 4.178 ns (mean 4.005) by the global-route estimate; overflow before layer repair 7
clock-t1-final,2026-12-23,72e7a8f-dirty,final,global_route,0.561,0.000,0.150,0,,1486854,61.9,clock tree slew aim 0.2 ns at the registers; clk_core at ss 4.058 to 4.353 ns (mean 4.198) by the global-route estimate; overflow before layer repair 4
clock-t4-base,2026-12-23,72e7a8f-dirty,base,global_route,0.371,0.000,0.150,1,,1463665,60.9,clock tree leaves of 16 sinks at most; clk_core at ss 4.133 to 4.500 ns (mean 4.334) by the global-route estimate; overflow before layer repair 4
clock-t4-final,2026-12-23,72e7a8f-dirty,final,global_route,0.481,0.000,0.150,0,,1486693,61.9,clock tree leaves of 16 sinks at most; clk_core at ss 4.146 to 4.469 ns (mean 4.308) by the global-route estimate; overflow before layer repair 2
clock-t6-base,2026-12-23,72e7a8f-dirty,base,global_route,0.058,0.000,0.150,1,,1454929,60.6,clkbuf_16 alone in the clock buffer list; clk_core at ss 4.274 to 4.517 ns (mean 4.388) by the global-route estimate; overflow before layer repair 2
clock-t6-final,2026-12-23,72e7a8f-dirty,final,global_route,0.562,0.000,0.150,0,,1492145,62.1,clkbuf_16 alone in the clock buffer list; clk_core at ss 4.190 to 4.557 ns (mean 4.376) by the global-route estimate; overflow before layer repair 0
clock-t2-base,2026-12-23,72e7a8f-dirty,base,global_route,0.438,0.000,0.150,0,,1465531,61.0,non-default rule on the clock root; clk_core at ss 3.929 to 4.192 ns (mean 4.068) by the global-route estimate; overflow before layer repair 6
clock-t2-final,2026-12-23,72e7a8f-dirty,final,global_route,0.657,0.000,0.150,0,,1498356,62.4,non-default rule on the clock root; clk_core at ss 3.576 to 3.868 ns (mean 3.704) by the global-route estimate; overflow before layer repair 3
clock-t7-base,2026-12-23,72e7a8f-dirty,base,global_route,0.493,0.000,0.150,1,,1457052,60.7,clk_core first branch cell taken out before the repairs; clk_core at ss 3.735 to 4.056 ns (mean 3.872) by the global-route estimate; overflow before layer repair 6
clock-t7-final,2026-12-23,72e7a8f-dirty,final,global_route,0.818,0.000,0.150,0,,1498651,62.4,clk_core first branch cell taken out before the repairs; clk_core at ss 3.441 to 3.715 ns (mean 3.579) by the global-route estimate; overflow before layer repair 0
clock-t8-base,2026-12-23,72e7a8f-dirty,base,global_route,0.640,0.000,0.150,0,,1471711,61.3,clk_core first branch cell taken out after the repairs; clk_core at ss 3.754 to 4.008 ns (mean 3.877) by the global-route estimate; overflow before layer repair 4
clock-t8-final,2026-12-23,72e7a8f-dirty,final,global_route,0.678,0.000,0.150,0,,1501670,62.5,clk_core first branch cell taken out after the repairs; clk_core at ss 3.465 to 3.746 ns (mean 3.595) by the global-route estimate; overflow before layer repair 4
clock-t9-base,2026-12-23,72e7a8f-dirty,base,global_route,0.200,0.000,0.150,2,,1453162,60.5,clk_core first branch cell taken out between setup and hold repair; clk_core at ss 3.742 to 4.025 ns (mean 3.879) by the global-route estimate; overflow before layer repair 5
clock-t9-final,2026-12-23,72e7a8f-dirty,final,global_route,0.571,0.000,0.150,0,,1499670,62.4,clk_core first branch cell taken out between setup and hold repair; clk_core at ss 3.458 to 3.724 ns (mean 3.588) by the global-route estimate; overflow before layer repair 3
clock-t9b-base,2026-12-23,72e7a8f-dirty,base,global_route,0.517,0.000,0.150,0,,1467225,61.1,as t9 with the tree stage hold margin at 0.151 ns; clk_core at ss 3.729 to 4.012 ns (mean 3.874) by the global-route estimate; overflow before layer repair 4
clock-t9b-final,2026-12-23,72e7a8f-dirty,final,global_route,0.683,0.000,0.150,0,,1502292,62.5,as t9 with the tree stage hold margin at 0.151 ns; clk_core at ss 3.464 to 3.747 ns (mean 3.605) by the global-route estimate; overflow before layer repair 2
clock-n1-base,2026-12-23,72e7a8f-dirty,base,global_route,0.176,0.000,0.150,1,,1451560,60.4,release-5 flow with the tree stage hold margin at 0.151 ns; clk_core at ss 3.996 to 4.289 ns (mean 4.141) by the global-route estimate; overflow before layer repair 5
clock-n1-final,2026-12-23,72e7a8f-dirty,final,global_route,0.306,0.000,0.150,0,,1497716,62.3,release-5 flow with the tree stage hold margin at 0.151 ns; clk_core at ss 3.660 to 3.906 ns (mean 3.775) by the global-route estimate; overflow before layer repair 1
clock-n2-base,2026-12-23,72e7a8f-dirty,base,global_route,0.610,0.000,0.150,0,,1470738,61.2,release-5 flow with the tree stage hold margin at 0.152 ns; clk_core at ss 3.981 to 4.257 ns (mean 4.129) by the global-route estimate; overflow before layer repair 4
clock-n2-final,2026-12-23,72e7a8f-dirty,final,global_route,0.660,0.000,0.150,0,,1498098,62.4,release-5 flow with the tree stage hold margin at 0.152 ns; clk_core at ss 3.640 to 3.914 ns (mean 3.772) by the global-route estimate; overflow before layer repair 1
clock-t10-base,2026-12-23,72e7a8f-dirty,base,global_route,0.451,0.000,0.150,0,,1467417,61.1,clk_core first branch cell taken out after the repairs and hold repaired again; clk_core at ss 3.737 to 4.029 ns (mean 3.865) by the global-route estimate; overflow before layer repair 2
clock-t10-final,2026-12-23,72e7a8f-dirty,final,global_route,0.545,0.000,0.150,0,,1501583,62.5,clk_core first branch cell taken out after the repairs and hold repaired again; clk_core at ss 3.461 to 3.730 ns (mean 3.587) by the global-route estimate; overflow before layer repair 0
clock-t10-signoff-base,2026-12-23,72e7a8f-dirty,base,signoff,0.720,,0.130,0,0,,,t10 taken through detailed routing and the final stage; sign-off --only slack electrical clocks passes; clk_core at ss 3.758 to 3.979 ns (mean 3.861) by the clock report; port registers within 0.089 ns of the mean at sign-off
clock-t10-signoff-final,2026-12-23,72e7a8f-dirty,final,signoff,0.798,,0.131,0,0,,,t10 taken through detailed routing and the final stage; sign-off --only slack electrical clocks passes; clk_core at ss 3.419 to 3.658 ns (mean 3.533) by the clock report; port registers within 0.068 ns of the mean at sign-off
ci-6,2026-12-23,073f619,both,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 18 steps passed; 0 failed; the flow check read no global-route overflow in either revision (09:45 to 10:07)
release-1.0-base,2026-12-23,073f619,base,signoff,0.788,,0.120,0,0,1422250,56.3,make signoff from a clean clone then signoff run --release: SIGNOFF PASS 29 checks; record written first by --only bench and power (figures unchanged); layouts equal to release-5; IR drop 0.921%; mutants 27 of 30 and control 20 of 20
release-1.0-final,2026-12-23,073f619,final,signoff,0.576,,0.134,0,0,1454230,58.1,make signoff from a clean clone then signoff run --release: SIGNOFF PASS 29 checks; record written first by --only bench and power (figures unchanged); layouts equal to release-5; IR drop 0.757%; mutants 27 of 30 and control 20 of 20; bench_max_solve_cycles 612
area-split-1,2026-12-23,230b5b3,both,area_split,,,,,,,,make function-cells and make busy: solver 51024 / 53572 cells with 624 / 633 unattributed; loop engine 25344 / 25099 with 90 / 84; at 20 channels the loop engine takes 20 dumps an epoch and the solver is busy 392 (base) and 740 (final; exclusion) cycles of 108000
place-12ch-base,2026-12-23,4b3f45e-dirty,base,place,-0.608,-42.924,0.243,,,1522541,63.4,release 1.0 RTL with NUM_CHANNELS 12 in the package: 119269 synthesized cells; 13378 cells and 171080 um2 placed more than release-5 at 8 channels (3345 cells and 42770 um2 a channel)
solver-area-0,2026-12-23,c6adb53,both,synth,,,,,,,,make units on release 1.0 counted by part: solver without SRAM wrappers 50826 cells 532228 um2 9427 flops (base); 53374 cells 570516 um2 10270 flops (final); totals 105891 / 108822
solver-area-1,2026-12-23,d4d8283-dirty,both,synth,,,,,,,,make units with two multiplier lanes and sums in place: solver 35312 cells 370356 um2 6769 flops (base); 38575 cells 407309 um2 7546 flops (final); totals 90852 / 93652; clk_core met with 0.14 / 0.17 ns to spare; documents uncommitted
solver-unit-1,2026-12-23,d4d8283,both,unit,,,,,,,,tests/unit/solver: 1504 (base) and 1472 (final) checks passed; no schedule fault; worst SOLVE_CYCLES 336 and 636 with an exclusion
solver-bench-8,2026-12-23,d4d8283-dirty,both,bench,,,,,,,,locked testbench in the simulator at 8 channels: 8 of 9 runs pass in each revision; loops fails with the same 48 errors as on release 1.0; worst 335 (base); 398 and 639 with an exclusion (final)
solver-solve-bound,2026-12-23,d4d8283-dirty,both,solve_bound,,,,,,,,make solve-bound: base 443 cycles at 20 channels and 479 at 24; final 554 and 795 with an exclusion at 20; 606 and 847 at 24; bound 1000
solver-bench-base,2026-12-23,d4d8283-dirty,base,bench,,,,,,,,make bench: sign-off command's design bench coverage and mutants groups passed and lock was N/A with no lock file here; mutants 27 of 30; control 20 of 20; lines 95.8%; branches 92.3%; bench_max_solve_cycles 335
solver-bench-final,2026-12-23,d4d8283-dirty,final,bench,,,,,,,,make bench: sign-off command's design bench coverage and mutants groups passed and lock was N/A with no lock file here; mutants 27 of 30; control 20 of 20; lines 97.8%; branches 95.7%; bench_max_solve_cycles 639 with an exclusion
loop-area-0-base,2026-12-23,c6adb53,base,synth,,,,,,,,make units with modules kept: loop engine 25246 cells 266038 um2 7226 registers; block 105901 cells met by 0.17 ns
loop-area-0-final,2026-12-23,c6adb53,final,synth,,,,,,,,make units with modules kept: loop engine 25000 cells 264462 um2 7226 registers; block 108832 cells met by 0.09 ns
loop-area-1-base,2026-12-23,ed20a5e,base,synth,,,,,,,,make units with modules kept: loop engine 20579 cells 175328 um2 3091 registers; block 100586 cells met by 0.20 ns; 18 cycles take to update
loop-area-1-final,2026-12-23,ed20a5e,final,synth,,,,,,,,make units with modules kept: loop engine 20589 cells 174532 um2 3091 registers; block 104147 cells met by 0.12 ns; 18 cycles take to update
loop-bench-1-base,2026-12-23,ed20a5e,base,bench,,,,,,,,signoff --only lock design bench coverage mutants -j 4: lines 95.5% branches 92.1%; mutants 26 of 30 and control 20 of 20; new survivor in the FLL angle table that the unit bench catches; bench_solve_cycles 312
loop-bench-1-final,2026-12-23,ed20a5e,final,bench,,,,,,,,signoff --only lock design bench coverage mutants -j 4: lines 97.7% branches 95.4%; mutants 26 of 30 and control 20 of 20; same new survivor; bench_max_solve_cycles 612
units-2-base,2026-12-23,9cf875a,base,units,,,,,,,,make units after the solver's and loop engine's first area round at 8 channels: 85553 synthesized cells (release 1.0 105891)
units-2-final,2026-12-23,9cf875a,final,units,,,,,,,,make units after the solver's and loop engine's first area round at 8 channels: 88411 synthesized cells (release 1.0 108822)
place-14ch-base,2026-12-23,9cf875a-dirty,base,place,-0.361,-8.332,-0.096,,,1309612,54.5,NUM_CHANNELS 14 in the package after the first area round: 105922 synthesized cells
place-14ch-final,2026-12-23,9cf875a-dirty,final,place,-1.019,-102.330,-0.005,,,1355250,56.4,NUM_CHANNELS 14 in the package after the first area round: 109235 synthesized cells
place-15ch-final,2026-12-23,9cf875a-dirty,final,place,-0.793,-75.522,-0.017,,,1391653,57.9,NUM_CHANNELS 15 in the package after the first area round; 36403 um2 placed more than at 14 channels
loop-layout-1-base,2026-12-23,aee2794,base,signoff,0.508,,0.141,,,1316571,54.8,make final on 4 threads then signoff --only slack electrical: both pass; worst setup path in a channel; area and utilization from the final stage's summary
loop-layout-1-final,2026-12-23,aee2794,final,signoff,0.190,,-0.007,,,1371118,57.1,make final on 4 threads then signoff --only slack electrical: electrical passes; slack fails on a shift-mode removal from rst_core_n to u_dma_stream.dma_valid by 0.007 ns; worst setup path in the solver
solve-15ch,2026-12-23,c253e84,both,bench,,,,,,,,locked testbench workload and integrity runs at the built 15 channels through tests/solve_bound/run.sh: base 398 cycles; final 489 without and 730 with an exclusion and second solve; all pass
layout-15ch-base,2026-12-23,f3a6c4d,base,final,0.325,0.000,0.149,0,0,1448279,60.3,make final at NUM_CHANNELS 15: 110270 synthesized and 159907 routed cells; placed at 56.5% of the spine; signoff --only slack and electrical pass with setup +0.398 and hold +0.118 ns
layout-15ch-final,2026-12-23,f3a6c4d,final,final,0.445,0.000,0.141,0,0,1514676,63.1,make final at NUM_CHANNELS 15: 112022 synthesized and 164920 routed cells; placed at 57.9% of the spine; signoff --only slack and electrical pass with setup +0.415 and hold +0.080 ns; clk_core latency at ss 4.034 to 4.276 ns
bench-8ch-base,2026-12-23,c253e84-dirty,base,bench,,,,,,,,make bench with NUM_CHANNELS 8 in the package: 14 of 14 runs; lines 95.9% and branches 92.4%; mutants 26 of 30 and control 19 of 20 (survivors: solver_norm node; loop_cordic angle-table sum; los_0 and ring_1 read-capture enables; host_regs start condition in control)
bench-8ch-final,2026-12-23,c253e84-dirty,final,bench,,,,,,,,make bench with NUM_CHANNELS 8 in the package: 14 of 14 runs; lines 97.8% and branches 95.7%; mutants 26 of 30 and control 19 of 20 (same survivors as base); bench_max_solve_cycles 639
units-3,2026-12-23,f3a6c4d,both,units,,,,,,,,make units and make function-cells at 15 channels: solver 36524 / 38854 cells; loop engine 22019 / 21917; channels 45161 / 44781; totals 110260 / 112012
signoff-15ch-final,2026-12-23,f3a6c4d,final,signoff,,,,,,,,signoff --only the groups left by a whole run stopped by the out-of-memory killer: rtl lvs routing exceptions constrained clocks sdc power ir pass; gatesim fails only on the epochs run (pending); power 286 mW; IR drop 0.79% VPWR; drc levels goals faults record not finished when recorded
area-split-2,2026-12-23,6286198,both,area_split,,,,,,,,make busy at 20 channels run on 6286198 with the probe rewritten for the first area round (RTL and testbench unchanged): lanes W and N busy 209 / 140 cycles (base) and 334 / 227 (final; exclusion); sequencer 451 / 803; each CORDIC 180 and the divider 160 of 108000; 20 dumps an epoch
place-posted-base,2026-12-24,fa1c2c5,base,place,-0.891,-39.049,-0.016,,,1354962,56.4,posted channel writes in the host interface: 109901 synthesized cells (synthesis estimate met by 0.09 ns); placed at 56.4% of the spine
place-posted-final,2026-12-24,fa1c2c5,final,place,-0.595,-9.073,0.126,,,1397246,58.2,posted channel writes in the host interface: 112602 synthesized cells (synthesis estimate met by 0.14 ns); placed at 58.2% of the spine
bench-posted-base,2026-12-24,fa1c2c5,base,bench,,,,,,,,signoff --only lock design bench coverage mutants at 15 channels: 14 of 14 runs incl. epochs; lines 96.1% branches 92.9%; mutants 25 of 30 (new survivor ahb_slave core_open ready term) and control 19 of 20; bench_solve_cycles 398
bench-posted-final,2026-12-24,fa1c2c5,final,bench,,,,,,,,signoff --only lock design bench coverage mutants at 15 channels: 14 of 14 runs incl. epochs; lines 98.0% branches 96.1%; mutants 25 of 30 (same survivors as base) and control 19 of 20; bench_max_solve_cycles 730
ct15-base0-base,2026-12-23,1b45ecc,base,final,0.325,0.000,0.149,0,0,1448279,60.3,make final from RTL at NUM_CHANNELS 15 with the unchanged flow as in layout-15ch; signoff --only slack and electrical pass with setup +0.398 and hold +0.118 ns; clk_core at ss 3.864 to 4.066 ns (mean 3.964) by the clock report
ct15-base0-final,2026-12-23,1b45ecc,final,final,0.445,0.000,0.141,0,0,1514676,63.1,make final from RTL at NUM_CHANNELS 15 with the unchanged flow as in layout-15ch; signoff --only slack and electrical pass with setup +0.415 and hold +0.080 ns; clk_core at ss 4.034 to 4.276 ns (mean 4.169) by the clock report
ct15-t10-base,2026-12-23,1b45ecc-dirty,base,final,0.385,0.000,0.134,0,0,1452138,60.5,ct15-base0 placement; the single clkbuf_16 under the clk_core root taken out after the tree stage repairs and hold repaired again; signoff --only slack and electrical pass with setup +0.340 and hold +0.125 ns; clk_core at ss 3.511 to 3.714 ns (mean 3.605); not taken
ct15-t10-final,2026-12-23,1b45ecc-dirty,final,final,0.458,0.000,0.139,1,0,1517214,63.2,ct15-base0 placement; both clkbuf_16 under the clk_core root taken out after the tree stage repairs and hold repaired again; spread at ss 0.46 ns; flow check fails on 1 track of overflow; signoff --only slack and electrical pass with setup +0.535 and hold +0.075 ns; clk_core at ss 3.722 to 4.180 ns (mean 3.952); not taken
ct15-t10s-base,2026-12-23,1b45ecc-dirty,base,final,0.385,0.000,0.134,0,0,1452138,60.5,as ct15-t10 only where the root drives a single buffer; equal to ct15-t10-base byte for byte; not taken
ct15-t10s-final,2026-12-23,1b45ecc-dirty,final,final,0.445,0.000,0.141,0,0,1514676,63.1,as ct15-t10 only where the root drives a single buffer; the root drives two so nothing is taken out; equal to ct15-base0-final byte for byte
ct15-t11-base,2026-12-23,1b45ecc-dirty,base,final,0.305,0.000,0.145,0,0,1453172,60.5,ct15-t10s with a non-default rule on the clock root; clk_core at ss 3.494 to 3.697 ns (mean 3.588); not signed off; not taken
ct15-t11-final,2026-12-23,1b45ecc-dirty,final,final,0.439,0.000,0.145,0,0,1518320,63.2,ct15-t10s with a non-default rule on the clock root; clk_core at ss 3.982 to 4.253 ns (mean 4.136); overflow before layer repair 4; not signed off; not taken
ct15-n1-base,2026-12-24,1b45ecc-dirty,base,final,0.515,0.000,0.145,0,0,1451069,60.4,unchanged flow on the ct15-base0 placement with hold margin 0.151 ns at the tree and global routing stages; signoff --only slack and electrical pass with setup +0.534 and hold +0.135 ns; clk_core mean at ss 3.931 ns
ct15-n2-base,2026-12-24,1b45ecc-dirty,base,final,0.403,0.000,0.146,1,0,1451612,60.4,unchanged flow on the ct15-base0 placement with hold margin 0.152 ns; flow check fails on 1 track of overflow; signoff --only slack and electrical pass with setup +0.488 and hold +0.135 ns; clk_core mean at ss 3.932 ns
ct15-t10b-base,2026-12-24,1b45ecc-dirty,base,final,0.406,0.000,0.142,0,0,1451369,60.4,ct15-t10 with hold margin 0.151 ns at the tree and global routing stages; signoff --only slack and electrical pass with setup +0.504 and hold +0.123 ns; clk_core mean at ss 3.601 ns
ct15-t10c-base,2026-12-24,1b45ecc-dirty,base,final,0.062,0.000,0.144,0,0,1460358,60.8,ct15-t10 with hold margin 0.152 ns; signoff --only slack and electrical pass with setup +0.182 and hold +0.131 ns (under 0.25 ns); clk_core mean at ss 3.602 ns
ct15-n1-final,2026-12-23,1b45ecc-dirty,final,global_route,0.508,0.000,0.151,1,,1509285,62.8,unchanged flow on the ct15-base0 placement with hold margin 0.151 ns; overflow before layer repair 2
ct15-n2-final,2026-12-23,1b45ecc-dirty,final,global_route,0.383,0.000,0.152,0,,1504793,62.6,unchanged flow on the ct15-base0 placement with hold margin 0.152 ns; overflow before layer repair 2
ct15-t10b-final,2026-12-23,1b45ecc-dirty,final,global_route,0.504,0.000,0.151,2,,1510751,62.9,ct15-t10 with hold margin 0.151 ns; overflow before layer repair 4
ct15-t10c-final,2026-12-23,1b45ecc-dirty,final,global_route,0.392,0.000,0.152,2,,1508648,62.8,ct15-t10 with hold margin 0.152 ns; overflow before layer repair 4
