name,figure,value
ofp,bench_event_cycles,10767
ofp,cell_area_um2,1.15664e+06
ofp,core_area_um2,4.48581e+06
ofp,die_area_um2,4.57926e+06
ofp,excepted_endpoints,2602
ofp,exceptions,29
ofp,hold_slack_ns,0.066479
ofp,max_delays_ns,194.9
ofp,period_ns,8.7
ofp,power_mw,35.2596
ofp,setup_slack_ns,-0.28913
ofp,synth_cells,56513
ofp,timed_endpoints,25241
ofp,wire_length_um,5.2385e+06
