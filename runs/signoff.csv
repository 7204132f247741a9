name,figure,value
evenlode_rxb,bench_cycles,628218
evenlode_rxb,bench_decoded_rate_mbps,7.286
evenlode_rxb,bench_dropped_frames,1
evenlode_rxb,bench_frame_cycles,31214
evenlode_rxb,cell_area_um2,1.74701e+06
evenlode_rxb,core_area_um2,4.67905e+06
evenlode_rxb,die_area_um2,4.77527e+06
evenlode_rxb,excepted_endpoints,10968
evenlode_rxb,exceptions,12
evenlode_rxb,hold_slack_ns,0.075448
evenlode_rxb,max_delays_ns,47.843
evenlode_rxb,period_ns,7.843
evenlode_rxb,power_mw,104.45
evenlode_rxb,setup_slack_ns,0.092208
evenlode_rxb,synth_cells,83901
evenlode_rxb,timed_endpoints,98495
evenlode_rxb,wire_length_um,5.0551e+06
evenlode_rxb_dual,bench_cycles,619587
evenlode_rxb_dual,bench_decoded_rate_mbps,7.81
evenlode_rxb_dual,bench_dropped_frames,0
evenlode_rxb_dual,bench_frame_cycles,31214
evenlode_rxb_dual,cell_area_um2,2.98268e+06
evenlode_rxb_dual,core_area_um2,7.68622e+06
evenlode_rxb_dual,die_area_um2,7.80937e+06
evenlode_rxb_dual,excepted_endpoints,11716
evenlode_rxb_dual,exceptions,12
evenlode_rxb_dual,hold_slack_ns,0.093295
evenlode_rxb_dual,max_delays_ns,47.843
evenlode_rxb_dual,period_ns,7.843
evenlode_rxb_dual,power_mw,140.394
evenlode_rxb_dual,setup_slack_ns,0.128731
evenlode_rxb_dual,synth_cells,152767
evenlode_rxb_dual,timed_endpoints,158576
evenlode_rxb_dual,wire_length_um,8.59834e+06
