name,figure,value
violin_rc,bench_idle_from_ns,18635
violin_rc,bench_idle_to_ns,142194
violin_rc,bench_load_from_ns,1.07344e+06
violin_rc,bench_load_to_ns,1.19573e+06
violin_rc,bench_record_rate_kblocks,973
violin_rc,bench_update_cycles,1680
violin_rc,cell_area_um2,884135
violin_rc,core_area_um2,2.13277e+06
violin_rc,die_area_um2,2.19843e+06
violin_rc,excepted_endpoints,13352
violin_rc,exceptions,10
violin_rc,hold_slack_ns,0.030752
violin_rc,max_delays_ns,7.5
violin_rc,period_ns,7.5
violin_rc,power_mw,86.2726
violin_rc,setup_slack_ns,-2.71837
violin_rc,synth_cells,54187
violin_rc,timed_endpoints,40225
violin_rc,wire_length_um,3.96174e+06
