name,figure,value
tic_channel,bench_latency_cycles,11
tic_channel,bench_msps_h,476.02
tic_channel,bench_msps_l,352.21
tic_channel,cell_area_um2,367020
tic_channel,core_area_um2,1.30357e+06
tic_channel,die_area_um2,1.35459e+06
tic_channel,excepted_endpoints,0
tic_channel,exceptions,5
tic_channel,hold_slack_ns,0.047586
tic_channel,period_ns,8.403
tic_channel,power_mw,22.0741
tic_channel,setup_slack_ns,0.496254
tic_channel,synth_cells,24234
tic_channel,timed_endpoints,19383
tic_channel,wire_length_um,1.16945e+06
