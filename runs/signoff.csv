name,figure,value
swc_port,bench_line_rate_pct,100
swc_port,cell_area_um2,556596
swc_port,core_area_um2,1.1083e+06
swc_port,die_area_um2,1.13387e+06
swc_port,excepted_endpoints,4421
swc_port,exceptions,17
swc_port,hold_slack_ns,0.032257
swc_port,max_delays_ns,21.308
swc_port,period_ns,8.51
swc_port,power_mw,44.9556
swc_port,setup_slack_ns,0.147926
swc_port,synth_cells,24161
swc_port,timed_endpoints,20016
swc_port,wire_length_um,1.58238e+06
