name,figure,value
norfork_rpt,bench_lanes,2
norfork_rpt,bench_latency_cycles,22691
norfork_rpt,cell_area_um2,16016.2
norfork_rpt,core_area_um2,44784.9
norfork_rpt,die_area_um2,45716.3
norfork_rpt,excepted_endpoints,1616
norfork_rpt,exceptions,15
norfork_rpt,hold_slack_ns,0.005305
norfork_rpt,max_delays_ns,15.8417
norfork_rpt,period_ns,0.84175
norfork_rpt,power_mw,115.89
norfork_rpt,profile_latency_cycles,14491
norfork_rpt,setup_slack_ns,0.04472
norfork_rpt,synth_cells,95961
norfork_rpt,timed_endpoints,69844
norfork_rpt,wire_length_um,672802
