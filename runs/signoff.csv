name,figure,value
waialeale-base,bench_burst_cycles,10383
waialeale-base,bench_deadline_slack_cycles,317
waialeale-base,cell_area_um2,1.45372e+06
waialeale-base,core_area_um2,4.91238e+06
waialeale-base,die_area_um2,4.98869e+06
waialeale-base,excepted_endpoints,3220
waialeale-base,exceptions,16
waialeale-base,hold_slack_ns,0.015366
waialeale-base,max_delays_ns,8.333
waialeale-base,period_ns,8.333
waialeale-base,power_mw,39.2265
waialeale-base,setup_slack_ns,0.047714
waialeale-base,synth_cells,140973
waialeale-base,timed_endpoints,42792
waialeale-base,wire_length_um,5.30033e+06
waialeale-shrink,bench_burst_cycles,10383
waialeale-shrink,bench_deadline_slack_cycles,317
waialeale-shrink,cell_area_um2,1.46068e+06
waialeale-shrink,core_area_um2,4.39361e+06
waialeale-shrink,die_area_um2,4.46637e+06
waialeale-shrink,excepted_endpoints,3220
waialeale-shrink,exceptions,16
waialeale-shrink,hold_slack_ns,0.038333
waialeale-shrink,max_delays_ns,8.333
waialeale-shrink,period_ns,8.333
waialeale-shrink,power_mw,40.6325
waialeale-shrink,setup_slack_ns,0.028115
waialeale-shrink,synth_cells,140973
waialeale-shrink,timed_endpoints,42792
waialeale-shrink,wire_length_um,5.93421e+06
