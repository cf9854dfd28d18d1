name,figure,value
hiz_tile,bench_ordered_samples_per_clock,64
hiz_tile,bench_random_samples_per_clock,51.8
hiz_tile,bench_samples_per_clock,64
hiz_tile,bench_shared_samples_per_clock,42.67
hiz_tile,cell_area_um2,6872.53
hiz_tile,core_area_um2,12720.4
hiz_tile,die_area_um2,13101.8
hiz_tile,excepted_endpoints,0
hiz_tile,exceptions,0
hiz_tile,hold_slack_ns,0.001042
hiz_tile,period_ns,0.909
hiz_tile,power_mw,10.0225
hiz_tile,setup_slack_ns,0.008153
hiz_tile,synth_cells,37236
hiz_tile,timed_endpoints,49552
hiz_tile,wire_length_um,230414
hiz_top,bench_ordered_samples_per_clock,64
hiz_top,bench_random_samples_per_clock,51.8
hiz_top,bench_samples_per_clock,64
hiz_top,bench_shared_samples_per_clock,42.67
hiz_top,cell_area_um2,5755.85
hiz_top,core_area_um2,122582
hiz_top,die_area_um2,122971
hiz_top,excepted_endpoints,4518
hiz_top,exceptions,25
hiz_top,hold_slack_ns,0.002391
hiz_top,max_delays_ns,0.909
hiz_top,period_ns,0.909
hiz_top,power_mw,98.3708
hiz_top,setup_slack_ns,0.003317
hiz_top,synth_cells,20096
hiz_top,timed_endpoints,62566
hiz_top,wire_length_um,614820
