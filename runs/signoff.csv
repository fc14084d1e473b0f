name,figure,value
violin_rc,bench_idle_from_ns,18635
violin_rc,bench_idle_to_ns,142194
violin_rc,bench_load_from_ns,1.07344e+06
violin_rc,bench_load_to_ns,1.19573e+06
violin_rc,bench_record_rate_kblocks,973
violin_rc,bench_update_cycles,1680
violin_rc,cell_area_um2,890649
violin_rc,core_area_um2,2.13277e+06
violin_rc,die_area_um2,2.19843e+06
violin_rc,excepted_endpoints,13320
violin_rc,exceptions,10
violin_rc,hold_slack_ns,0.010005
violin_rc,max_delays_ns,7.5
violin_rc,period_ns,7.5
violin_rc,power_mw,85.6539
violin_rc,setup_slack_ns,0.087967
violin_rc,synth_cells,54123
violin_rc,timed_endpoints,40124
violin_rc,wire_length_um,3.91751e+06
violin_rc_eco_a,bench_idle_from_ns,18635
violin_rc_eco_a,bench_idle_to_ns,142194
violin_rc_eco_a,bench_load_from_ns,1.07344e+06
violin_rc_eco_a,bench_load_to_ns,1.19573e+06
violin_rc_eco_a,bench_record_rate_kblocks,973
violin_rc_eco_a,bench_update_cycles,1680
violin_rc_eco_a,cell_area_um2,893784
violin_rc_eco_a,core_area_um2,2.13277e+06
violin_rc_eco_a,die_area_um2,2.19843e+06
violin_rc_eco_a,excepted_endpoints,13328
violin_rc_eco_a,exceptions,10
violin_rc_eco_a,hold_slack_ns,0.027831
violin_rc_eco_a,max_delays_ns,7.5
violin_rc_eco_a,period_ns,7.5
violin_rc_eco_a,power_mw,85.8274
violin_rc_eco_a,setup_slack_ns,0.063174
violin_rc_eco_a,synth_cells,54399
violin_rc_eco_a,timed_endpoints,40140
violin_rc_eco_a,wire_length_um,3.97516e+06
violin_rc_eco_b,bench_idle_from_ns,18635
violin_rc_eco_b,bench_idle_to_ns,142194
violin_rc_eco_b,bench_load_from_ns,1.07344e+06
violin_rc_eco_b,bench_load_to_ns,1.19573e+06
violin_rc_eco_b,bench_record_rate_kblocks,973
violin_rc_eco_b,bench_update_cycles,1680
violin_rc_eco_b,cell_area_um2,895317
violin_rc_eco_b,core_area_um2,2.13277e+06
violin_rc_eco_b,die_area_um2,2.19843e+06
violin_rc_eco_b,excepted_endpoints,13348
violin_rc_eco_b,exceptions,10
violin_rc_eco_b,hold_slack_ns,0.030054
violin_rc_eco_b,max_delays_ns,7.5
violin_rc_eco_b,period_ns,7.5
violin_rc_eco_b,power_mw,85.9428
violin_rc_eco_b,setup_slack_ns,0.059639
violin_rc_eco_b,synth_cells,53817
violin_rc_eco_b,timed_endpoints,40200
violin_rc_eco_b,wire_length_um,4.01115e+06
