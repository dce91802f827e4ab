name,figure,value
tic_channel,bench_latency_cycles,9
tic_channel,bench_msps_h,118.99
tic_channel,cell_area_um2,369889
tic_channel,core_area_um2,1.28786e+06
tic_channel,die_area_um2,1.33858e+06
tic_channel,excepted_endpoints,0
tic_channel,exceptions,5
tic_channel,hold_slack_ns,0.046005
tic_channel,period_ns,8.403
tic_channel,power_mw,32.4459
tic_channel,setup_slack_ns,0.395965
tic_channel,synth_cells,24234
tic_channel,timed_endpoints,19383
tic_channel,wire_length_um,1.17009e+06
tic_top,bench_latency_cycles,11
tic_top,bench_msps_h,476.02
tic_top,bench_msps_l,352.21
tic_top,cell_area_um2,685644
tic_top,core_area_um2,7.85802e+06
tic_top,die_area_um2,8.00956e+06
tic_top,excepted_endpoints,7816
tic_top,exceptions,29
tic_top,hold_slack_ns,0.091632
tic_top,max_delays_ns,8
tic_top,period_ns,8.403
tic_top,power_mw,169.003
tic_top,setup_slack_ns,0.124548
tic_top,synth_cells,24709
tic_top,timed_endpoints,37324
tic_top,wire_length_um,5.49421e+06
