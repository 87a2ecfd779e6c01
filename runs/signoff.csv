name,figure,value
ofp,bench_event_cycles,10767
ofp,cell_area_um2,1.16511e+06
ofp,core_area_um2,4.48581e+06
ofp,die_area_um2,4.57926e+06
ofp,excepted_endpoints,2602
ofp,exceptions,29
ofp,hold_slack_ns,0.09676
ofp,max_delays_ns,194.9
ofp,period_ns,8.7
ofp,power_mw,36.0816
ofp,setup_slack_ns,0.112292
ofp,synth_cells,57593
ofp,timed_endpoints,25454
ofp,wire_length_um,4.71439e+06
