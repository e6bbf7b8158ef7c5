name,figure,value
waialeale-base,bench_burst_cycles,10383
waialeale-base,bench_deadline_slack_cycles,317
waialeale-base,cell_area_um2,1.4535e+06
waialeale-base,core_area_um2,4.91238e+06
waialeale-base,die_area_um2,4.98869e+06
waialeale-base,excepted_endpoints,3220
waialeale-base,exceptions,16
waialeale-base,hold_slack_ns,0.01453
waialeale-base,max_delays_ns,8.333
waialeale-base,period_ns,8.333
waialeale-base,power_mw,39.2257
waialeale-base,setup_slack_ns,0.003503
waialeale-base,synth_cells,140973
waialeale-base,timed_endpoints,42792
waialeale-base,wire_length_um,5.30019e+06
waialeale-shrink,bench_burst_cycles,10382
waialeale-shrink,bench_deadline_slack_cycles,318
waialeale-shrink,cell_area_um2,1.45399e+06
waialeale-shrink,core_area_um2,4.39361e+06
waialeale-shrink,die_area_um2,4.46637e+06
waialeale-shrink,excepted_endpoints,3216
waialeale-shrink,exceptions,16
waialeale-shrink,hold_slack_ns,0.03933
waialeale-shrink,max_delays_ns,8.333
waialeale-shrink,period_ns,8.333
waialeale-shrink,power_mw,40.4186
waialeale-shrink,setup_slack_ns,0.026067
waialeale-shrink,synth_cells,140881
waialeale-shrink,timed_endpoints,42806
waialeale-shrink,wire_length_um,5.81584e+06
