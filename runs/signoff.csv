name,figure,value
norfork_rpt,bench_lanes,2
norfork_rpt,bench_latency_cycles,22742
norfork_rpt,cell_area_um2,16537.9
norfork_rpt,core_area_um2,44784.9
norfork_rpt,die_area_um2,45716.3
norfork_rpt,excepted_endpoints,1616
norfork_rpt,exceptions,15
norfork_rpt,hold_slack_ns,0.008849
norfork_rpt,max_delays_ns,15.7576
norfork_rpt,period_ns,0.75757
norfork_rpt,power_mw,56.9365
norfork_rpt,profile_latency_cycles,14542
norfork_rpt,setup_slack_ns,0.007676
norfork_rpt,synth_cells,99141
norfork_rpt,timed_endpoints,71184
norfork_rpt,wire_length_um,666685
