name,figure,value
norfork_rpt,bench_lanes,2
norfork_rpt,bench_latency_cycles,22742
norfork_rpt,cell_area_um2,16222.5
norfork_rpt,core_area_um2,44784.9
norfork_rpt,die_area_um2,45716.3
norfork_rpt,excepted_endpoints,1616
norfork_rpt,exceptions,15
norfork_rpt,hold_slack_ns,0.004186
norfork_rpt,max_delays_ns,15.7576
norfork_rpt,period_ns,0.75757
norfork_rpt,power_mw,63.2969
norfork_rpt,profile_latency_cycles,14542
norfork_rpt,setup_slack_ns,0.042489
norfork_rpt,synth_cells,97150
norfork_rpt,timed_endpoints,70700
norfork_rpt,wire_length_um,656132
norfork_rpt-eco,bench_lanes,2
norfork_rpt-eco,bench_latency_cycles,22691
norfork_rpt-eco,cell_area_um2,16013.2
norfork_rpt-eco,core_area_um2,44784.9
norfork_rpt-eco,die_area_um2,45716.3
norfork_rpt-eco,excepted_endpoints,1616
norfork_rpt-eco,exceptions,15
norfork_rpt-eco,hold_slack_ns,0.006737
norfork_rpt-eco,max_delays_ns,15.8417
norfork_rpt-eco,period_ns,0.84175
norfork_rpt-eco,power_mw,61.6143
norfork_rpt-eco,profile_latency_cycles,14491
norfork_rpt-eco,setup_slack_ns,0.038573
norfork_rpt-eco,synth_cells,95403
norfork_rpt-eco,timed_endpoints,69864
norfork_rpt-eco,wire_length_um,673286
