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
