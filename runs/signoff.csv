name,figure,value
ofp,bench_event_cycles,10767
ofp,cell_area_um2,1.15338e+06
ofp,core_area_um2,4.48581e+06
ofp,die_area_um2,4.57926e+06
ofp,excepted_endpoints,2602
ofp,exceptions,29
ofp,hold_slack_ns,0.075414
ofp,max_delays_ns,194.9
ofp,period_ns,8.7
ofp,power_mw,35.4177
ofp,setup_slack_ns,0.121833
ofp,synth_cells,56881
ofp,timed_endpoints,25422
ofp,wire_length_um,4.64327e+06
