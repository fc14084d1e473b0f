run,commit,thresholds,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,logic_cells,note
synth_t7,88f2750,7,synthesis,,,,,,658295,44195,first synthesis at the planned THRESHOLDS
synth_t6,88f2750,6,synthesis,,,,,,615474,41049,THRESHOLDS set to 6
place_t6,6bab082,6,detailed placement,0.47,0.00,-0.42,1215 gcells,,862731,41049,placed func at the slow corner with placement parasitics and ideal clocks; hold before the tree; overflow from a trial global route
place_t6_outline16,cc13a65,6,detailed placement,0.20,0.00,,1 gcell,,806328,41049,outline at aspect 1.605 (spine 280.6 um) with lower SRAMs on the south edge and 149.6 um lane channels; 46.0% utilization; func at the slow corner with placement parasitics and ideal clocks; overflow from a trial global route at adjustments 0.3/0.3/0.15/0.15
place_t6_outline16_m2_065,cc13a65,6,global route,,,,not finished,,806328,41049,same placement; trial global route at adjustments 0.65/0.5/0.15/0.15 stopped after 12 minutes against 8 at 0.3/0.3/0.15/0.15
cts_outline16,6a7d9b8,6,clock tree,-0.196,-0.637,0.036,,,,41049,trunk in the spine with taps per band; func slow setup and fast hold after repair
groute_outline16,6a7d9b8,6,global route,-7.756,-635.411,-0.320,0,,,41049,adjustments 0.15/0.15/0.05/0.05; no repair after global route; long nets on weak drivers from intake flops placed in the spine
groute_repair_outline16,0a08123,6,global route,-0.18,-1.33,0.03,not reported,,,41049,same tree database; repair_design and repair_timing with global-route parasitics in a scratch session; overflow after the incremental route not reported
droute_outline16,0a08123,6,detailed route (stopped),,,,0,28156 markers,,41049,unrepaired global route; stopped in the second iteration
cts_gate_moved,d341d1f,6,clock tree,0.018,0.000,0.041,,,,41049,clock gates moved beside their enable registers; setup repaired again after legalizing the hold buffers; func slow setup and fast hold
groute_gate_moved,d341d1f,6,global route,-3.368,-390.755,-0.335,0,,,41049,adjustments 0.15/0.15/0.05/0.05; before repair
groute_gate_moved_repair_design,d341d1f,6,global route,-4.288,-300.417,-0.335,0,,,41049,repair_design with global-route parasitics then legalization (largest move 212 um) and incremental route
groute_gate_moved_adjust_04,d341d1f,6,global route,,,,not converged,,,41049,trial at adjustments 0.4/0.3/0.1/0.1 on the same tree database; overflow left after 47 of 50 extra iterations; stopped
groute_gate_moved_rounds3,d341d1f,6,global route,-2.204,-24.750,-0.335,0,,,41049,scratch session: three rounds of setup repair (+0.05 ns each time on the resizer's estimate) then legalization and incremental route
groute_rounds_padded,d341d1f,6,global route (stopped),-5.871,,,11,,,41049,four rounds of repair then legalization with the placement's padding and incremental route: -7.300 -6.639 -3.886 -5.871 ns; the stage stopped on the overflow
groute_sizing_padded,d341d1f,6,global route,-5.330,-107.454,,0,,,41049,scratch session: repair_design and sizing only (no new buffers) still moved cells up to 188 um in legalization
groute_rounds_unpadded,d341d1f,6,global route,0.068,0.000,-0.335,0,,,41049,scratch session: legalization without padding; largest move 20 um; round 1 -0.032 ns then round 2 +0.068 ns
groute_hold_unpadded,d341d1f,6,global route,0.068,0.000,-0.184,0,,,41049,scratch session: then hold repair in both modes (59 buffers); one scan-data endpoint left at -0.184 ns
groute_unpadded,a1b2c8b,6,global route,0.025,0.000,-0.001,0,,,41049,one round of repair with unpadded legalization then hold repair in both modes; antenna diodes in 3 rounds
route_unpadded,a1b2c8b,6,detailed route,-3.222,-516.322,-0.107,0,0 markers,860831,41049,router 32019 14481 14215 668 44 2 2 0 markers by iteration; antenna repair 38 then 1 net then clean; 100 min at 8 threads; func slow setup and fast hold with extracted parasitics
route_repair_unpadded,a1b2c8b,6,timing repair on the routed database,-2.497,-197.124,0.025,0,0 markers,864460,41049,resizer on extracted parasitics (wire-load estimate for changed nets; no buffer could be inserted) then unpadded legalization (largest move 34 um) and reroute of 1868 nets; shift setup -0.716 ns from rst_core_n to the registers under its 7.5 ns bound
signoff_4312809,4312809,6,sign-off (finished database),-2.497,-195.5,0.025,0,0 (DRC and router),864460,41049,whole signoff run in func and shift; 244 setup endpoints and 462 recovery endpoints fail; electrical and clock-slew misses; LVS clean; IR 0.14%; power 88.85 mW; idle ratio 0.306 by scripts/idle_power.sh
gr_trial_first,28f4530,6,global route,,,,1791,,,41517,scratch variant of 28f4530 with scaled wire estimates and repair_design -max_wire_length 500 from placement on; 740 long-wire buffers; 1629 of 1711 congested gcells over the west SRAMs (no capacity); stopped before repair
gr_trial_v1,28f4530,6,global route,,,,529,,,41517,scratch variant of 28f4530 with nominal wire estimates with long-wire buffers; stopped before repair
gr_trial_v3,28f4530,6,global route,-0.553,-16.337,0.019,0,,,41517,no long-wire buffers; repair rounds -1.048 -2.270 -0.553 -0.553 ns; shift setup +0.655 ns; same figures at 4 and 8 threads
synth_keepdc,28f4530,6,synthesis,,,,,,619977,41517,-keepdc on every optimization so that each lane keeps its own copy of registers equal across lanes (readout select); 6513 flops (+26)
route_28f4530,28f4530,6,detailed route,-2.790,-230.905,-0.160,0,0 markers,,41517,router 36583 18877 17699 662 71 38 38 19 3 0 markers by iteration; antenna repair 33 nets then 1 then clean; 100 min at 8 threads; shift setup +0.293 ns (recovery through the reset tree met); worst path splits lane 1 across its slope SRAM row
route_repair_28f4530,28f4530,6,timing repair on the routed database,-2.718,-165.459,0.031,0,0 markers and 1 antenna net,,41517,33 buffers and 22 resized cells for slew and capacitance; 243 cells upsized and 187 pin swaps for setup; 187 hold buffers; 1001 rebuffering attempts failed (RSZ-0075); 8454 clock-tree cells locked; 1925 nets rerouted; shift setup +0.209 ns
idle_power_28f4530,28f4530,6,idle power (finished database),,,,,,,41517,scripts/idle_power.sh with extracted typical SPEF: 6.634 mW idle and 54.657 mW at load in standard cells; ratio 0.1214 against 0.15; pass
signoff_28f4530,28f4530,6,sign-off (finished database),-2.718,-165.5,0.031,0,0 (DRC and router),884135,41517,whole signoff run with --record in func and shift; SIGNOFF FAIL (antenna net without a pending row and a stale record row); 172 setup endpoints fail in func at slow; recovery met; 261 slew and 99 capacitance pins at slow; 8 clock pins over 150 ps; port skew of engine_enable; LVS clean; DRC 0; IR 0.12%; power 86.27 mW; idle ratio 0.1214 by scripts/idle_power.sh; clock spread 1.090 ns by scripts/clock_report.tcl
gp_trial_fences,ad891ec,6,global placement,,,,,,,41517,scratch variant of the flow of 28f4530 with each lane's registers and their exclusive fan-in (3523 to 3985 cells) fenced into the lane channel for global placement; the placer counted every SRAM as fixed area inside each fence (region utilization -11% and -10%; target density set to -0.09) and its penalty grew to 1e+20 without the overflow falling from 1.12; stopped; not in the flow
route_eco_trial_incremental,ad891ec,6,buffering on the routed database,,,,641,,,41517,scratch variant: 112 buffers and 79 upsized buffers on the long nets of failing paths of the routed repair of 28f4530 then an incremental reroute of 1815 nets; global route overflow 641 (Metal4 353 Metal2 185); detailed route stuck at 393 to 570 markers (Metal4 shorts) from the 4th to the 29th iteration; stopped
route_eco_6f1221b,6f1221b,6,buffering and second route,-5.697,-347.400,-0.214,0,0 markers and 0 antenna nets,,41517,route_eco stage on the first route of 28f4530: 249 buffers and 123 upsized buffers on nets over 30 fF on func paths under +0.05 ns; all wires routed again (overflow 0; 35332 18639 17437 1150 29 3 3 0 markers; 3.954 m); new detours elsewhere (intake net 420 um to 2104 um); stopped before the routed repair; removed from the flow
signoff_f1185d2,f1185d2,6,sign-off (finished database of the flow of 28f4530),-2.718,-165.5,0.031,0,0 (DRC and router),884135,41517,whole signoff run with --record at f1185d2 on the unchanged finished database of 28f4530; SIGNOFF OPEN (25 passed; open antenna slack clocks electrical each under its pending row); runs/signoff.csv written with the same 19 figures as signoff_28f4530; 55 min at -j 8
gr_trial_channels,5eecb99,6,global route,,,,5175,,,41517,scratch copy of the settings with lane channels of 180.18 um (from 149.60) and a center band of 181.44 um (from 211.68); lane cells in their own channel after global placement 81.7 99.0 83.2 70.8% (lanes 0 to 3) against 79.6 90.0 91.8 66.3% on 28f4530; setup +0.09 ns after placement; global route overflow 5175 between y 300 and 700 um west of the spine; stopped
place_trial_lane_hold,8d5f782,6,placement,-1.99,-56.47,,,,,41517,scratch step on the global placement of the clean rebuild of 162730a: 2364 lane cells outside their channels (417 381 287 1279 for lanes 0 to 3) moved to random rows of their own channel; wires across the lane 0/1 slope row 355 to 691 and across the lane 2/3 length row 370 to 703 (60% of the spine's tracks); setup estimate 0.00 to -1.99 ns; the placement stage failed legalization (DPL-0036) on 36 codestream and packet path cells in lane 3's channel; stopped
signoff_clean_162730a,162730a,6,make signoff from a clean checkout (base),-2.486,-165.3,0.027,0,0 (DRC and router),883308,41517,clone of 162730a into an empty folder and make signoff THREADS=8: flow 2 h 49 min and sign-off 78 min; SIGNOFF FAIL (24 passed; antenna failed on its stale pending row with 0 antenna nets; record failed on setup -2.486 against the recorded -2.718; open slack clocks electrical); xcheck_reset check_floorplan scan_shift pass; clock_report fails its spread target (1.113 and 0.515 ns)
eco_b_trial_room,c4cd151,6,ECO layout (eco_b on the sized eco_a of 162730a),-20.926,-1491.9,0.027,198,,,41517,new flops at the leaf nearest their logic with room made 20 um all round: 96 base cells moved up to 27 um; the incremental global route of 331 nets overflowed by 198 and base nets of 0.05 to 0.08 pF grew to 0.5 to 0.87 pF; func setup -22.466 ns before sizing; stopped before the antenna rounds
eco_b_trial_near_nets,782075a,6,ECO layout (eco_b on the sized eco_a of 162730a),,,,198,,,41517,2047 nets of up to eight pins within 15 um of the change had their wires removed and one pin joined again; the incremental global route still took only the 331 changed nets (overflow 198); stopped in detailed route
eco_a_c516cd8,c516cd8,6,ECO layout (eco_a on the finished base of 28f4530),-3.099,-415.2,0.024,,0 markers and 0 antenna nets,,41517,patch 341 cells (3 flops) from 421 copied and mapped to 332; 366 added (8 repair buffers and 17 diodes) 32 removed 33 moved (30 for the flops with the room of c4cd151): 399 against 300; shift setup +0.207; scan shift passes; scripts of a17a215 with the mapping changes of c516cd8
eco_b_97813e9,97813e9,6,ECO layout (eco_b on eco_a_c516cd8),-9.505,-852.4,0.024,18,0 markers and 0 antenna nets,,41517,95 added (9 flops 5 diodes) 27 removed 96 moved: 191 within 300; incremental global route with no layer reserve overflowed by 18 (from 198); func setup -19.963 ns before sizing and -9.505 ns after the antenna rounds; shift setup -0.197 ns; scan shift passes
signoff_eco_a,adb02ae,6,sign-off of eco_a (layout eco_a_c516cd8),-3.099,-415.2,0.024,0,0 (DRC and router),888165,41909,signoff run -j 4 on eco_a; SIGNOFF FAIL (25 passed including equiv frozen bench gatesim mutants drc lvs antenna; failed slack clocks electrical; power and ir stopped because the workload was named by the base's run name; record had no row); 93 min
signoff_eco_a_record,c39384e,6,sign-off of eco_a with --record (bench size placement routing slack power ir exceptions constrained sdc),-3.099,-415.2,0.024,,,888165,41909,power 86.75 mW and IR 0.121% pass with the workload named as the revision's plusargs give it; 19 figures written to runs/signoff.csv; idle power 0.1205 and clock report (spread 1.105 and 0.521 ns over 0.346) from make eco_a_checks
signoff_eco_b,a39dd2f,6,sign-off of eco_b (layout eco_b_97813e9),-9.505,-852.4,0.024,0,0 (DRC and router),889520,,signoff run -j 4 on eco_b; SIGNOFF FAIL (27 passed including equiv bench gatesim mutants drc lvs power ir record); frozen failed on two listed antenna diodes and passed in a second run with them left out (c39384e); slack (func -9.505 slow and -2.037 typical; shift recovery -0.196) clocks and electrical fail; 80 min
signoff_eco_b_record,c39384e,6,sign-off of eco_b with --record (bench size placement routing slack power ir exceptions constrained sdc),-9.505,-852.4,0.024,,,889520,,power 86.85 mW and IR 0.121% pass; 19 figures written to runs/signoff.csv; idle power 0.1217 and clock report (spread 1.104 and 0.521 ns over 0.346) from make eco_b_checks
gp_trial_density_072,a5cb22d,6,global placement,,,,,,,41517,scratch variant of the flow with place_density 0.72: the placer adjusted to uniform density 0.87 as at 0.62 (GPL-0302; utilization 86.99% with padding) and gave the same counts of lane cells in and out of each channel; stopped after global placement
gp_trial_density_080,a5cb22d,6,global placement,,,,,,,41517,as gp_trial_density_072 with place_density 0.80: same adjustment to 0.87 and the same lane counts; stopped after global placement
route_repair_trial_gr,a5cb22d,6,routed repair (trial on the route stage of signoff_clean_162730a),-3.574,,,,,,41517,fitted wire capacitance of 0df30d1 and estimate_parasitics -global_routing after global_route -start_incremental: the estimate read -3.574 ns where the extraction of the same wires read -2.58 ns; repair_design inserted 200 buffers; cut off with the machine before repair_timing ended
signoff_clean_0df30d1,0df30d1,6,make signoff from a clean checkout (base),,,,2250,,,41517,fitted wire capacitance on every stage: the place stage inserted 201 buffers (143 in signoff_clean_162730a) at a placement half-perimeter of 2.497 m (2.477 m); the first global route overflowed by 2250 (Metal2 757 Metal3 383 Metal4 811 Metal5 299) with 6.47 m of guides (5.00 m) in 12 min 27 s (1 min 46 s); the flow stopped at global_route
gr_b45a6ba,b45a6ba,6,global route (fitted wire values from the clock tree's database on),-0.300,-5.681,-0.137,0,,,41517,empty build folder and make at THREADS=8; place stage 143 buffers as in signoff_clean_162730a; first global route overflow 0 (5.07 m); estimate before repair -13.213 ns; round 1 inserted 427 buffers and resized 85; repair rounds -2.033 -3.328 -0.298 -0.300 ns; hold after hold repair -0.137 ns (fast); figures are fitted-value estimates
route_b45a6ba,b45a6ba,6,detailed route (extracted),-1.077,-1.094,-0.162,,0 markers and 0 antenna nets,,41517,two endpoints fail at the slow corner: the intake's hull_engine.distortion[2] through rebuffer22370 (a buf_1 on 0.44 pF) and lower_pair_sum[37] at -0.02 ns; shift setup +1.082 ns; 53942 nets extracted; detailed route about 115 min beside the trial below
route_trial_platform_rc,b45a6ba,6,global and detailed route (trial; platform wire values on every stage),-2.816,-233.2,-0.126,0,0 markers and 0 antenna nets,,41517,"scratch variant from the clock-tree database of gr_b45a6ba with the platform's wire values kept at global route; detailed route at 6 threads; global route repaired to -0.239 ns (platform estimate, TNS -2.473) with 150 buffers and 23 resized in round 1; extracted -2.816 ns and TNS -233.2 ns against -1.077 and -1.094 with the fitted values"
route_eco_b45a6ba_1,b45a6ba,6,"ECO on the repaired database (trial stage flow/route_eco.tcl, first form)",-0.258,-0.458,-0.185,,0 markers and 0 antenna nets,,41517,"a buf_8 beside the driver of each of 33 nets that the extraction of route_repair finds over the slew or capacitance limit; 203 cells new or moved; 419 nets routed again; extracted setup -0.258 ns on upper_pair_sum[32] and [31]; hold -0.185 ns at the fast corner behind the buffer on accumulate_clear, a net that the hold repair had slowed with buf_1 chains; shift setup +0.220 ns; the stage was left out of the chain to finish"
signoff_b45a6ba,b45a6ba,6,sign-off of the build of b45a6ba (base),-0.021,-0.021,0.026,0,0 (DRC and router),893760,41517,"empty build folder; make global_route and make base_views at THREADS=8 (flow about 3 h 15 min, detailed route about 115 min beside route_trial_platform_rc); signoff run -j 6 and the project's scripts of make base_signoff on a copy of the build; SIGNOFF FAIL (25 passed; record failed on setup -0.021 against the recorded -2.486 and 13356 excepted endpoints against 13352; open slack clocks electrical; lock not applicable in the copy's folder); power 86.28 mW; IR 0.07% VDD and 0.12% VSS; idle power 0.1213; scan shift, reset check and floorplan check pass; clock report fails on the spread (1.028 ns slow and 0.499 ns fast against 0.346); 72 min"
route_eco_b45a6ba_2,30ecbdb,6,ECO on the repaired database (trial stage flow/route_eco.tcl with hold and setup repair after the buffers),-0.060,-0.060,-0.180,,0 markers and 0 antenna nets,,41517,"the same 33 buffers, then repair_timing -hold in both modes (3 hold buffers) and -setup (15 endpoints seen, 333 cells new resized or moved, 672 nets routed again); after insert_buffer the driver's net keeps its extracted parasitics of the whole wire and the new net has none, so the repairs worked on wrong loads and missed the hold path behind accumulate_clear; the stage stopped with a Tcl error in its last report after extraction because its script file changed during the run, and the timing was read from its DEF and SPEF in a session of its own"
signoff_b45a6ba_record,30ecbdb,6,sign-off of the build of b45a6ba with --record (bench size placement routing slack power ir exceptions constrained sdc),-0.021,-0.021,0.026,,,893763,41517,"19 figures written to runs/signoff.csv (setup -0.020622 ns, hold 0.025607 ns, power 86.28 mW, 13356 excepted endpoints, wire length 4.009 m); slack open; 14 min"
route_eco_b45a6ba_3,0771d73,6,"ECO on the repaired database (trial stage flow/route_eco.tcl, buffers only where the loads' extracted hold slack is at least 0.25 ns)",-0.317,-0.532,0.025,,0 markers and 0 antenna nets,,41517,"31 buffers (accumulate_clear and net23012 left out at 0.070 and 0.199 ns of hold slack); no repair in the session; 184 cells new or moved; 378 nets routed again; one antenna round; hold met in both modes (+0.025 ns fast) and lower_pair_sum[37] met, but upper_pair_sum[32] and [31] fail at -0.317 and -0.18 ns behind an xnor2_1 whose net grew to 0.18 pF in the reroute (as in the first run); shift setup +0.225 ns; 34 min"
route_eco_b45a6ba_4,working tree after 18db348,6,"ECO on the repaired database (flow/route_eco.tcl: loads with hold room behind the buffer, far clock pins on a leaf of their own, base cells within 15 um of a new cell free to move)",-0.651,-0.651,-0.218,,0 markers and 0 antenna nets,,41517,"33 buffers (accumulate_clear and net23012 split: the loads under 0.25 ns of hold slack stayed on the driver) and one clock buffer for lane 3's commit_block[40] and [44] (drain_count[8] moved to the leaf beside it); 584 base cells free to move, of which 153 moved, up to 40 um; 187 cells new or moved, 400 nets routed again; lower_pair_sum[37] met, but level1_minimum[71] -0.651 ns behind _78601_, which moved 8 um and whose net the reroute lengthened, and hold -0.218 ns behind accumulate_clear, whose lighter driver sped up the loads left on it; new slew and capacitance misses on nets of moved cells (place17774 0.40 pF); 31 min"
route_eco_b45a6ba_5,working tree after 18db348,6,"ECO on the repaired database (flow/route_eco.tcl: no base cell moves, new cells on free row stretches, far clock pins on a buffer fed from the net above their leaf)",0.020,0.000,-0.034,,0 markers and 0 antenna nets,,41517,"30 buffers (buf_8, buf_4 or buf_2 on the nearest free stretch, toward the loads where the driver's rows are full; accumulate_clear and net23012 left out for hold; net17781 found no site) and one clock buffer; 31 cells new, 65 nets routed again; func setup met (+0.020 ns), but commit_block[40] and [44] took the clock 0.09 ns earlier at the fast corner and their paths to selected_length[76] and [56] missed hold by 0.034 ns; left over the limits: accumulate_clear 0.38 pF, place17781 0.36 pF, A_DIN[45] and [61] of lane 2's length SRAM at 0.63 ns; 29 min"
route_eco_b45a6ba_6,working tree after 18db348,6,"ECO on the repaired database (as _5, the far clock pins' buffer fed from their own leaf, and the loads short of hold room behind a buffer at their centroid)",-0.177,-0.915,0.016,,0 markers and 0 antenna nets,,41517,"31 buffers beside drivers, 2 before loads short of hold room (accumulate_clear's three, and lane 2's A_DIN[45] and [61], whose slew then passed), one clock buffer; 34 cells new, 70 nets routed again; hold met (+0.016 ns); the reroute of accumulate_clear added 0.09 pF to its driver's net (0.47 pF, 2.94 ns of slew), which cost setup on lane 3 and lane 2 readout sums (-0.177 ns, 9 endpoints); 23 min"
route_eco_b45a6ba_7,working tree after 18db348,6,"ECO on the repaired database (flow/route_eco.tcl as committed: loads short of hold room behind their own buffer only where they are themselves over a limit)",0.024,0.000,0.017,,0 markers and 0 antenna nets,,41517,"31 buffers beside drivers or toward their loads (14 buf_8, 4 buf_4, 13 buf_2; net17781 three quarters of the way to its loads), one buf_4 before lane 2's A_DIN[45] and [61], one clock buffer for lane 3's commit_block[40] and [44] fed from their leaf, drain_count[8] on the leaf buffer beside it; accumulate_clear left out (its loads short of hold room are within the limits); 33 cells new, 68 nets routed again, no base cell moved; extracted timing met in both modes (func setup +0.024 ns, shift +0.238 ns, hold +0.017 ns at the fast corner); left over the limits at the slow corner: accumulate_clear 0.38 pF, upper_pair_sum[31] 2.52 ns against 2.51, lane 3 slope SRAM A_DOUT[0] 0.07 pF against 0.06; 22 min"
route_eco_2_trial_resize,working tree after 2e018e4,6,"second round of the routed ECO, scratch session up to placement (not routed): accumulate_clear's flop to the next size",,,-0.115,,,,41517,"sg13g2_sdfrbp_2 (0.6 pF limit) fitted in place; with the net's extracted parasitics still valid, hold at its loads fell from +0.070, +0.104 and +0.138 ns to -0.115, -0.088 and -0.059 ns in func; no free stretch for a sg13g2_dlygate4sd1_1 within 60 um of them, and two sg13g2_buf_1 in series left -0.103 ns at hold23033/A; dropped"
route_eco_2_b45a6ba,working tree after 2e018e4,6,"second round of the routed ECO (flow/route_eco.tcl with ROUTE_ECO_ROUND=2, on the first round's database and extraction)",0.020,0.000,0.017,,0 markers and 0 antenna nets,,41517,"the first round run again on the committed script gave a byte-identical database and DEF (run route_eco_b45a6ba_7); round 2 put a buf_2 beside _50827_ (upper_pair_sum[31] at 2.52 ns against 2.51) and beside lane 3's slope SRAM A_DOUT[0] (0.07 pF against 0.06); 2 cells new, 4 nets routed again; accumulate_clear left out as before (0.38 pF); func setup +0.020 ns, shift +0.238 ns, hold +0.017 ns at the fast corner; both rounds ran in a copy of the build folder while sign-off read the first; 18 min for round 2"
signoff_2e018e4,2e018e4,6,sign-off of the build with the first round of the routed ECO (base),0.024,0.000,0.017,0,0 (DRC and router),894320,41517,"signoff run -j 8 --record in the build folder, then the project's scripts of make base_signoff (75 min for the command beside the second round's runs in a copy of the build); SIGNOFF FAIL: 26 passed; slack and clocks failed only because nothing failed under their pending rows any more; electrical open on 4 pins (upper_pair_sum[31] slew 2.519 ns against 2.507, accumulate_clear 379 fF against 300, lane 3 slope SRAM A_DOUT[0] 66.7 fF against 64); power 86.24 mW; idle power 0.1213; scan shift, reset check and floorplan check pass; the clock report failed because its script already read the second round's extraction"
eco_a_ff6f1d8_patch,ff6f1d8,6,"ECO A on the finished base of ff6f1d8 (make eco_a_layout, ECO_THREADS=4), stopped in its antenna round",-1.186,-28.4,0.000,,,,41909,"patch.txt: 397 endpoints changed (6 added), 337 cells added (3 flops), 32 base cells removed, 287 pins moved, 345 new cells with the repair's buffers, 14 base cells moved, 533 nets rerouted; extracted after the patch's route func setup -2.099 ns (TNS -57.5 ns), hold -0.000 ns at the fast corner; size.tcl resized 24 new cells, estimate -1.186 ns (TNS -28.4 ns), shift +0.229 ns; reroute done; stopped in eco/antennas.tcl, so finish, timing, the cell count and scan shift did not run (the figures are the sizing step's estimate, not sign-off's)"
signoff_ff6f1d8,ff6f1d8,6,sign-off of the build of b45a6ba finished by both rounds of the routed ECO (base),0.020,0.000,0.017,0,0 (DRC and router),894341,41517,"signoff run -j 8 --record in the build folder, 75 min beside the eco_a patch at four threads; SIGNOFF OPEN: 28 passed, electrical open on one pin (accumulate_clear Q 379.3 / 341.5 / 303.9 fF against 300 at slow / typical / fast, both modes), record writes 19 figures to runs/signoff.csv; shift +0.239 ns (recovery); clock pin slew worst 113 ps at typical; port skew met; power 86.24 mW; IR 0.07% VDD and 0.12% VSS; DRC 0 (862 rules), LVS clean; the project's scripts ran on the same database beside it: scan shift, reset check, floorplan check and idle power (0.1213) pass, the clock report fails on the spread (0.985 ns slow, 0.496 ns fast, against 0.346)"
route_split_trial_1,working tree after 3209810,6,"split-net stage (flow/route_split.tcl) on the route_eco_2 database of ff6f1d8, scratch session at four threads: buffer only within 30 um of the driver",,,,,,,41517,"accumulate_clear: the three hold buffers beside the driver (hold 0.073 to 0.141 ns) stay on it and the four far loads (hold 0.83 to 0.92 ns) would go behind a buffer; no free stretch within 30 um of the driver, nothing changed; stopped"
route_split_trial_2,working tree after 3209810,6,"split-net stage as _1, buffer search also 10 to 30% of the way to the far loads; a delay cell per short load within 80 um",,,-0.234,,,,41517,"buf_2 at 1449.1 484 um takes 4 of 7 loads; after the split's reroute and extraction the three loads on the driver read -0.234 -0.214 -0.201 ns of hold (func and shift) and their setup rose (place19125 0.539 to 2.127 ns); one dlygate4sd3_1 site found for hold23033, none for the other two within 80 um; stopped before the second reroute"
route_split_trial_3,working tree after 3209810,6,"split-net stage as committed in d62b20a: one delay cell chain before all short loads, search up to 160 um",0.020,0.000,0.016,,0 markers and 0 antenna nets,,41517,"buf_2 for the far loads; dlygate4sd3_1 then dlygate4sd1_1 in front of it at 1484 586 um (80 um from the loads), hold +0.087 ns and setup 1.538 ns before routing; after reroute and extraction func setup +0.020 ns, shift +0.238 ns, hold +0.016 ns at the fast corner in both modes; no capacitance violation; lane 1 slope SRAM A_DIN[10] slew 0.60 ns against 0.60 (-0.00) at the slow corner, not over before; 3 cells new; 33 min at four threads"
eco_a_size_trial,d095e61,6,"eco/size.tcl and eco/reroute.tcl of d095e61 on eco_a's patched route of the finished base of ff6f1d8 (scratch, four threads)",-0.914,-8.3,0.000,,,,,"base logic cells on the 400 worst failing endpoints may take a larger size that fits in place, collected again each pass; 69 then 19 more candidates; 32 new cells and 13 base cells resized (place17781 buf_1 to buf_2, route_eco_buffer_23088 buf_2 to buf_8, nand2_1 to nand2_2 and others), estimate -0.914 ns (TNS -8.3 ns) against -1.186 ns (-28.4 ns) with new cells only; reroute legalized only the new cells and kept the base cells in place; the worst path is now lane 1's probe[87] through the base o21ai_1 _48053_ (84 fF, 1.04 ns, no larger size in the kit) into five new gates before selected_length[82]"
split_check_d62b20a,d62b20a,6,"signoff run --only parasitics,slack,electrical,clocks -j 4 on the build folder's finish after route_split of d62b20a (eight threads)",0.020,0.000,0.016,,,,41517,"SIGNOFF PARTIAL: parasitics, slack and clocks pass (setup +0.019766 ns, hold +0.016417 ns); electrical open on one pin, lane 1 slope SRAM A_DIN[10] slew 0.5974 ns against 0.5952 at the slow corner in func and shift (net18701 from place18701 buf_4, 540 um, 0.25 pF, setup slack 5.72 ns); accumulate_clear no longer over its capacitance limit; 16 min"
route_split_trial_4,1671687,6,"split-net stage as committed in 1671687 on the route_eco_2 database of ff6f1d8, scratch session at four threads",0.020,0.000,0.016,,0 markers and 0 antenna nets,,41517,"as route_split_trial_3, then extraction and a buf_2 at 1187.0 260.8 um before lane 1's slope SRAM A_DIN[10] (setup 5.723 ns before); after the last reroute and extraction no pin over a slew or capacitance limit in the stage's report, func setup +0.020 ns, shift +0.238 ns, hold +0.016 ns at the fast corner in both modes; 4 cells new; 48 min at four threads"
cts_trial_name_order,607165f,6,"clock tree stage of 607165f (objects in name order) run twice on the build folder's placement, scratch, four threads",-0.182,-0.182,0.040,,,,41517,"both runs byte-identical (tree.odb and violin_rc.odb) with the same CTS-0001 root list; timing after the tree as before the change (func -0.182 ns, hold +0.040 ns at four threads); the chain after the tree not run"
eco_a_d095e61,d095e61,6,"ECO A laid out on the build folder's finished base after route_split of d62b20a (make eco_layout, ECO_THREADS=4), then signoff run signoff/violin_rc_eco_a.toml -j 4",-0.891,-13.91,0.013,,0 markers and 0 antenna nets,,41560,"patch 342 cells added (3 flops), 32 removed, 14 base cells moved, 352 with the repair's buffers; sizing 27 new and 16 base cells in place, estimate -1.126 ns; 13 antenna diodes; extracted func -0.891 ns (TNS -13.91 ns), shift +0.223 ns, hold +0.013 ns; count 365 added, 32 removed, 14 moved, 16 resized: 379 over 300; scan shift pass; sign-off SIGNOFF FAIL, 27 passed, 73 min: slack open -0.8906 ns on 50 endpoints, electrical open (30 slew and 8 capacitance pins at slow, worst commit_block[43] Q 450 fF; lane 0 SRAM A_ADDR[0] 0.534 ns against 0.476 at typical), clocks open (control_keep_short CLK 156 ps against 150), frozen pass with the except list written again by eco/frozen_except.py, lvs, drc, ir, rtl, gatesim, mutants, coverage, equiv, bench, crossings, antenna, routing, power (86.78 mW), macros, grid, sdc, constrained, exceptions, parasitics, corners, structure, size, design and goals pass; record fails, since runs/signoff.csv holds the old layout's -3.0988 ns and this run was not made with --record"
signoff_clean_3209810,3209810 and 1671687,6,"clean checkout of 3209810, make route_eco THREADS=8, then brought to 1671687 and make base_signoff THREADS=8 (route_split on)",-1.189,-20.725,-0.017,0,,,41517,"cts differed from the build folder's from identical inputs (root order from handle addresses); route -0.011 ns setup, -0.226 ns hold; route_repair -1.170 ns (TNS -20.6 ns), its buf_1 fanout chains (readout_select[1] to upper_pair_sum[74]); route_eco -1.190 ns; route_eco_2 -1.190 ns, hold -0.017 ns; route_split split accumulate_clear (2 delay cells), left net17781 (no site), buffered 4 far SRAM loads, -1.189 ns; sign-off SIGNOFF FAIL, 26 passed: slack fail (setup -1.1891 ns on 42 endpoints, hold -0.0165 ns on 3, shift recovery -0.232 ns on 7), electrical open (place17781 331 fF, lane 1 length SRAM A_DIN[11] 0.3834 ns against 0.38 at fast), record fail; power 86.36 mW; DRC, LVS, IR pass; reset check, floorplan check, scan shift and idle power (0.1210) pass, clock report fails (0.867 / 0.436 ns spread); 3 h 42 min to route_eco_2"
route_repair_trial_nobuf12,working tree after 017fb17,6,"routed repair on the clean rebuild's route database (3209810) with sg13g2_buf_1 and sg13g2_buf_2 set dont_use for repair_design and the setup repair, scratch, four threads",-0.908,-5.081,-0.007,,,,41517,"against -1.170 ns (TNS -20.6 ns) with the committed stage; shift setup +0.811 ns against -0.240 ns; hold -0.007 ns at the fast corner; the worst path now starts at lane 3's commit_block[63], whose flop drives 0.54 pF (3.39 ns of slew) unbuffered after the repair, into upper_pair_sum[74]; lane 2 length SRAM A_DIN[45] and [61] at the setup limit; not taken into the flow"
eco_b_d095e61,d095e61,6,"ECO B laid out on eco_a of run eco_a_d095e61 (make eco_layout, ECO_THREADS=4)",-7.352,-201.226,0.014,,0 markers and 0 antenna nets,,,"patch 77 cells added (9 flops), 27 base cells removed, 27 pins moved, 96 base cells moved aside for the flops; before sizing -18.866 ns (TNS -480.9 ns); sizing 26 new and 18 base cells, estimate -12.934 ns; 3 antenna diodes; extracted func -7.352 ns (TNS -201.2 ns), shift -0.189 ns (TNS -46.6 ns), hold +0.014 ns; count 91 added, 27 removed, 96 moved, 18 resized: 187 within 300; scan shift pass; not signed off"
route_repair_trial_estimate,working tree after fae6673,6,"routed repair on the clean rebuild's route database (3209810) with the placement estimate set before the extraction is read, so that new and changed nets carry the fitted wire load, scratch, eight threads",-1.149,-7.215,0.024,,0 markers and 0 antenna nets,,41517,"against -1.170 ns (TNS -20.6 ns) with the committed stage; the repair now saw -1.493 ns after repair_design and met +0.032 ns on its estimate; after the reroute lane 3's commit_block[63], [60] and [61] came back at 2,585, 2,507 and 2,547 um against 519, 487 and 535 um routed before, going round through the spine after hold buffers were put on them, and commit_block[63] Q drives 0.58 pF (3.64 ns of slew) into upper_pair_sum[74]; the first route crossed the length SRAM row on Metal2 at x = 1,865 um, beside the core edge; shift -0.273 ns"
route_repair_trial_kept,working tree after fae6673,6,"routed repair on the same route database with the estimate, the 686 nets that have pins on both sides of an SRAM row kept (dont_touch, their 2,339 cells locked in legalization and held at their size) and no pin swaps, scratch, six threads",0.059,0.000,0.016,,0 markers and 0 antenna nets,,41517,"func setup +0.059 ns, hold +0.016 ns at the fast corner, shift +0.813 ns, against -1.170 ns, +0.027 ns and -0.240 ns with the committed stage; repair_design 7 buffers, setup repair 2 resized, 48 hold buffers, no kept cell resized; 250 cells new, resized or moved, 430 nets routed again; slew and capacitance misses left on the long kept nets (worst _81296_/B1 4.12 ns against 2.51) for the routed ECO stage"
cts_trial_bands,working tree after 0a0ec5a,6,"clock tree stage with one root for each band that a gate's registers sit in (clone of the build folder's placement, eight threads), then make global_route and make route",-0.333,-5.140,0.008,0,0 markers and 0 antenna nets,,41517,"at the tree -0.445 ns (TNS -7.35 ns) against -0.182 ns with one root a gate; 40 subtrees balanced to 2.538 ns (spread of means 0.088 ns); clock nets with pins on both sides of an SRAM row 16 against 40, of them 3 leaf nets against 17; global route -0.312 ns (TNS -7.96 ns), hold +0.026 ns; route -0.333 ns (TNS -5.14 ns), hold +0.008 ns; clock report on the route database (scripts/clock_report.tcl, CLOCK_STAGE=route): clk_core spread 0.654 ns slow and 0.273 ns fast, insertion 2.404 / 1.059 ns"
route_607165f,0a0ec5a,6,"clone of the build folder's placement, make route from the clock tree of 607165f (one root a gate, name order), eight threads",-0.211,-1.026,-0.173,0,0 markers and 0 antenna nets,,41517,"tree -0.182 ns (as in cts_trial_name_order); global route -0.423 ns (TNS -7.29 ns), hold -0.227 ns (hold repair waits for setup); route -0.211 ns (TNS -1.03 ns), hold -0.173 ns; clock report on the route database: clk_core spread 1.144 ns slow and 0.588 ns fast, insertion 2.282 / 1.010 ns, latest lane 3 selected_length[10]"
route_split_trial_hold,9bf232f,6,"split-net stage with the hold-endpoint pass (batched steps) on the chain of route_repair_trial_kept: route_eco and route_eco_2 of 0a0ec5a, then route_split, scratch, four threads",-0.153,-0.153,0.014,,,,41517,"route_eco +0.159 ns setup, -0.020 ns hold (2 endpoints), 43 cells; route_eco_2 +0.159 ns, -0.019 ns hold, 3 buffers; route_split: 3 nets split, 26 endpoints short of hold after the split, 27 delay cells, 4 slew buffers; hold +0.014 ns in both modes, but func setup -0.153 ns at lane 3's g_readout[2].low_sum[23], whose sd2 delay cell found its site 0.16 mm away across the length SRAM row (estimate before routing: 0.76 ns of setup); one new slew miss at route_split_cell_23470/A (2.81 ns against 2.51); shift +0.823 ns"
chain_6b46199,6b46199,6,"clone of 6b46199 with the build folder's synthesis to placement copied in (stamps equal), make route (cts_trial_bands), then make route_eco and make finish THREADS=8; route_repair rerun after e5d72c8",-0.129,-1.356,0.019,0,0 markers and 0 antenna nets,,41517,"route -0.333 ns (TNS -5.14 ns), hold +0.008 ns; route_repair of 0a0ec5a stopped with GRT-0703 in the setup repair (buffer removal merging nets), rerun with e5d72c8: 692 kept nets (2,322 cells), repair_design 7 buffers, setup repair 8 buffers and 15 resized (estimate -0.297 ns), 6 hold buffers, 125 cells changed, 241 nets routed again, -0.329 ns (TNS -2.42 ns), hold +0.030 ns, shift +0.842 ns; route_eco 25 buffers, 4 clock pins on a new leaf, -0.328 ns (TNS -2.54 ns), hold +0.031 ns; route_eco_2 2 buffers, same figures; route_split: no net over a limit, no endpoint short of hold, one buffer before lane 3 slope SRAM A_DIN[46], 4 buf_4 before the store SRAM's A_CLK (write setup -0.328 ns, read setup +2.678 ns, write hold +0.650 ns): func -0.129 ns (TNS -1.36 ns) on lane 1's selected_length[80] to [95] and commit_block[66], hold +0.019 ns, shift +0.822 ns; no slew or capacitance miss in the flow's report, 8 pins over fanout 8"
route_repair_607165f,e5d72c8,6,"routed repair of e5d72c8 on route_607165f's route database (one root a gate), eight threads; the chain stopped there",-0.251,-0.906,0.031,,,,41517,"setup repair 4 buffers and 12 resized, estimate -0.163 ns; extracted -0.251 ns (TNS -0.91 ns) on lane 1's selected_length, hold +0.031 ns, shift +0.880 ns; not carried on, since the per-band tree was taken"
signoff_clean_6b46199,6b46199,6,"make base_signoff THREADS=8 in the clone of chain_6b46199 (views, the sign-off command at -j 8, then the project's scripts)",-0.129,-1.356,0.021,0,0 (drc pass),,41517,"SIGNOFF FAIL, 26 passed; record failed (excepted_endpoints 13352 against 13356 recorded); open: slack (func setup -0.12938 ns at the slow corner, 18 of 14,185 endpoints, TNS -1.356 ns, lane 1 read_slopes[33] to selected_length[85]; typical +1.521 ns, fast +2.127 ns; shift +0.825 / +3.238 / +4.558 ns; hold +0.021 ns fast, +0.050 typical, +0.095 slow, both modes), electrical (lane 1 slope SRAM A_DOUT[27] 64.97 fF against 64 at the slow corner, both modes); clocks, routing, antenna, drc, lvs, ir (0.0695%, 0.834 mV), power (86.10 mW), equiv, rtl, gatesim, mutants, coverage, bench, crossings pass; die 2,198,429 um2; reset check pass, floorplan check pass, clock report fail (clk_core 0.652 ns slow, 0.271 ns fast against 0.346; insertion 2.412 / 1.063 ns; clk_reg 0.207 / 0.081 ns), scan shift pass on eight chains, idle power 0.1229 pass (6.694 mW idle, 54.456 mW at load); signoff 56 min"
chain_4694a63,4694a63,6,"make finish THREADS=8 from an empty build folder on a replaced machine: synthesis to the routed ECO rounds, then the split-net stage of 4694a63",-0.328,-2.538,0.031,,0 markers and 0 antenna nets at route,,41517,"every stage from synthesis to route_eco_2 gave the figures of chain_6b46199: 41,517 logic cells and 6,513 flops; cts -0.445 ns (TNS -7.353 ns), hold +0.040 ns; route -0.333 ns (TNS -5.140 ns), hold +0.008 ns; route_repair -0.329 ns (TNS -2.415 ns), hold +0.030 ns; route_eco and route_eco_2 -0.328 ns (TNS -2.538 ns), hold +0.031 ns, shift +0.831 ns. The split-net stage of 4694a63 found 1 pin over a limit as extracted and 10 nets with the 5% wire margin, split them (10 buffers), found no endpoint short of hold, buffered 10 loads over the slew limit with the margin (lane 1 slope SRAM A_DIN[10] among them), put 4 buf_4 before the store SRAM clock pin again, and 16 buf_4 in 8 chains before 17 of the 18 lane 1 registers short of setup (selected_length[80] to [95], commit_block[64] and [66]; selected_length[88] left, 0.324 ns from its outputs); the estimate before routing read +0.104 to +0.183 ns on those registers. The stage then stopped at its reroute with ODB-0269: the register step had overwritten the output folder variable (fixed in 6b6b340). No finished database"
route_split_6b6b340,6b6b340,6,"split-net stage of 6b6b340 and finish on the route_eco_2 database of chain_4694a63, eight threads",-0.053,-0.105,0.011,,0 markers and 0 antenna nets,,41517,"1 pin over a limit as extracted, 10 drivers split with the 5% margin (lane 1 slope_word[21], [22], [27] among them), no endpoint short of hold, 10 buffers before loads over the slew limit with the margin, 4 buf_4 before the store SRAM clock pin, 16 buf_4 in 8 chains before the 18 lane 1 registers short of setup: func setup -0.053 ns (TNS -0.105 ns) from -0.328 ns, on lane 1's low_sum[18] and selected_length[40], [35], [33]; hold +0.011 ns (fast); shift +0.806 ns. selected_length[88] was given one buffer by the room rule but shares a chain of two with [89] and [92], since a chain takes the largest count of its group; low_sum[18] is on its output side"
signoff_partial_6b6b340,6b6b340,6,"signoff run --only slack,electrical,clocks -j 8 on the finished database of route_split_6b6b340",-0.053,-0.105,0.014,,,,41517,"SIGNOFF PARTIAL: clocks pass (16 of 16); slack open: func setup -0.052877 ns at the slow corner, 5 of 14,185 endpoints, TNS -0.1048 ns, selected_length[88] to low_sum[18]; hold +0.014 ns; electrical open: slew over the limit on 3 pins at the slow corner in both modes, lane 2 length SRAM A_REN 0.7207 ns against 0.5952 (also typical 0.5668 against 0.476 and fast 0.4614 against 0.38) and route_split_cell_22853/A 2.585 ns against 2.507, the input of a buffer that the stage put before a load over the slew limit; the capacitance miss of A_DOUT[27] is gone. The other checks were not run"
chain_79c6542,79c6542,6,"make finish THREADS=8 from an empty build folder on a replaced machine: synthesis to the routed ECO rounds, then the split-net stage of 79c6542 with its last check and finish",-0.034,-0.036,0.011,,0 markers and 0 antenna nets,,41517,"every stage from synthesis to route_eco_2 gave the figures of chain_4694a63 (cts -0.445 ns, TNS -7.353 ns; route -0.333 ns; route_repair -0.329 ns, TNS -2.415 ns; route_eco_2 -0.328 ns, TNS -2.538 ns, hold +0.031 ns), 2 h 25 min from empty to finish on this machine. Split-net stage: 10 drivers split with the 5% margin, no endpoint short of hold, 10 buffers before loads over the slew limit, 4 buf_4 before the store SRAM clock pin, 18 buf_4 in chains grouped by equal count before the 18 lane 1 registers short of setup (selected_length[88] now behind 1 buffer, setup +0.036 ns before routing); the last check found 13 pins on 6 nets over the limits with the margin after the final reroute (lane 2 length SRAM A_REN and the buffer inputs of three weak lane 3 intake nets among them) and split all 6, four with a buf_2; 4 pins stayed over with the margin (_78784_/B1 and place17419/A at 2.55 ns against 2.51, lane 2 length SRAM A_REN and lane 1 length SRAM A_DIN[11] 0.01 ns over). Extracted: func setup -0.034 ns (TNS -0.036 ns), hold +0.011 ns fast, shift +0.803 ns"
signoff_partial_79c6542,79c6542,6,"signoff run --only slack,electrical,clocks -j 4 on the finished database of chain_79c6542",-0.034,-0.036,0.014,,,,41517,"SIGNOFF PARTIAL: clocks pass (16 of 16); electrical: every pin within its slew, capacitance and fanout limits, failed only because the pending row violin_rc:electrical had nothing under it (the row is removed); slack open: func setup -0.033832 ns at the slow corner, 2 of 14,185 endpoints, TNS -0.03612 ns, lane 1 read_slopes[33] to selected_length[40]; hold +0.014327 ns. The other checks were not run"
signoff_clean_79c6542,79c6542,6,"make base_signoff THREADS=8 on the finished database of chain_79c6542 (signoff -j 8 and the project's scripts)",-0.034,-0.036,0.014,,"routing: Min_Area 7,884 Metal2, 1,477 Metal3, 443 Metal4, Metal_Spacing 11 Metal2; drc M2.d 38,750, M3.d 8,759, M4.d 2,973, M2.b 5",,41517,"SIGNOFF FAIL, 26 passed; failed: routing and drc on wires under the minimum area, since the split-net stage wrote its database after an extraction, which took the router's patches off every wire (the ECO router then stopped on non-orthogonal wires at SRAM pins and ports, DRT-1010); record failed on excepted_endpoints 13,352 against 13,356; slack open: func setup -0.033832 ns slow (2 endpoints, TNS -0.036 ns), typical +1.521 ns, fast +2.127 ns, shift +0.809 / +3.247 / +4.567 ns, hold +0.014 ns fast, +0.050 typical, +0.095 slow; electrical, clocks, antenna, LVS, equiv, IR 0.0695% (0.834 mV), power 86.23 mW pass. Project scripts: reset check, floorplan check, scan shift pass; idle power 0.1226 (6.693 mW against 54.584 mW) pass; clock report fails at the slow corner: clk_core spread 0.668 ns slow (insertion 2.412 ns), 0.276 ns fast (insertion 1.063 ns) against 0.346; clk_reg 0.206 / 0.081 ns; spine utilization 79.3% over its rows, largest 40 um bin 92.9%, 7 of 203 bins at 90% or more (core 76.1%)"
route_split_6956d00,6956d00,6,"split-net stage of 6956d00 and finish on the route_eco_2 database of chain_79c6542, eight threads",-0.038,-0.038,0.016,,0 markers and 0 antenna nets,,41517,"10 drivers split with the 5% margin; 6 SRAM pins over the slew limit buffered beside them and 2 weak nets split at their drivers (lane 3 intake); 4 buf_4 before the store SRAM clock pin; first register pass 18 buf_4 before the 18 lane 1 registers; second pass on the extraction after its reroute found selected_length[33], [35] and [40] short by 0.002 to 0.034 ns and gave [33] and [35] one buf_4 each, while [40] found no free site for a buf_4 within 160 um in its band and kept its miss; last check: 3 pins over with the margin (lane 0 slope SRAM A_DOUT[52], lane 1 length SRAM A_DIN[11], lane 2 length SRAM A_REN), split at their drivers, then 4 SRAM pins buffered beside them, 0 pins over with the margin at the end; every extraction in a session of its own. Extracted: func setup -0.038 ns on selected_length[40] alone (TNS -0.038 ns), hold +0.016 ns fast, shift +0.802 ns"
signoff_6956d00,6956d00,6,"make base_signoff THREADS=8 SIGNOFF_ARGS=--record on the finished database of route_split_6956d00 (signoff -j 8 and the project's scripts)",-0.038,-0.038,0.020,,0 router and 0 DRC violations,894445,41517,"SIGNOFF OPEN, 27 passed (DRC, LVS, routing, antenna, electrical, clocks, IR, power, equiv, gatesim, bench, mutants, coverage, crossings, sdc among them); record wrote 19 figures to runs/signoff.csv; lock not applicable outside the project's home folder; slack open: func setup -0.038146 ns slow on 1 of 14,185 endpoints, lane 1 read_slopes[33] to selected_length[40], typical +1.521 ns, fast +2.127 ns; shift +0.807 / +3.243 / +4.563 ns; hold +0.0195 ns fast, +0.0496 typical, +0.0950 slow (both modes); IR 0.0695% (0.834 mV); power 86.25 mW; die 2,198,429 um2. Project scripts: reset check, floorplan check, scan shift pass; idle power 0.1225 (6.690 against 54.600 mW) pass; clock report fails at the slow corner: clk_core 0.664 ns slow, insertion 2.413 ns, 0.275 ns fast, insertion 1.063 ns, against 0.346; clk_reg 0.207 / 0.081 ns; spine 79.3% over its rows, largest bin 92.9%, 7 of 203 at 90% or more"
route_split_04e1226,04e1226,6,"split-net stage of 04e1226 and finish on the route_eco_2 database of chain_79c6542, eight threads",-0.004,-0.004,-0.001,,0 markers and 0 antenna nets,,41517,"as route_split_6956d00, but the second register pass gave selected_length[33], [35], [36] and [40] one clock buffer each, [40] a smaller one where no buf_4 fit (setup +0.068 ns estimated before routing); the last check split 1 net and buffered 1 SRAM pin, none left over with the margin. Extracted: func setup -0.004 ns on selected_length[42] (from read_slopes[33]), hold -0.001 ns at the fast corner on the intake's port_data[62], shift +0.803 ns"
signoff_partial_04e1226,04e1226,6,"signoff run --only slack,electrical,clocks,routing -j 8 on the finished database of route_split_04e1226",-0.004,-0.004,0.003,,0 router violations,,41517,"SIGNOFF PARTIAL: electrical, routing and clocks pass; slack open: func setup -0.003917 ns at the slow corner on 1 of 14,185 endpoints, lane 1 read_slopes[33] to selected_length[42]; hold +0.0034 ns. DRC, LVS, IR, power and the rest were not run, and no --record"
eco_a_6956d00,6956d00,6,"ECO A laid out on the finished base of route_split_6956d00 (make eco_layout, ECO_THREADS=4, ECO_BASE_DB a copy of that database)",-3.308,-73.225,0.016,,0 markers and 0 antenna nets,,,"patch 349 cells added (3 flops), 32 base cells removed, 287 pins moved, no base cell moved; 359 new cells with the repair's buffers; before sizing -5.669 ns (TNS -137.5 ns); sizing 25 new and 19 base cells, estimate -4.795 ns; 29 antenna diodes; extracted func -3.308 ns (TNS -73.2 ns), lane 3 commit_block[45] to commit_block[65], where the new eco_a_cell_1380 (nand3b_1) drives 0.37 pF in 4.22 ns and commit_block[45] 0.31 pF; shift +0.805 ns; hold +0.016 ns; count 389 added, 32 removed, 6 moved, 19 resized: 395 over 300; not signed off"
