run,commit,thresholds,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,logic_cells,note
synth_t7,88f2750,7,synthesis,,,,,,658295,44195,first synthesis at the planned THRESHOLDS
synth_t6,88f2750,6,synthesis,,,,,,615474,41049,THRESHOLDS set to 6
place_t6,6bab082,6,detailed placement,0.47,0.00,-0.42,1215 gcells,,862731,41049,placed func at the slow corner with placement parasitics and ideal clocks; hold before the tree; overflow from a trial global route
