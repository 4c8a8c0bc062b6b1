name,figure,value
swc_core,bench_line_rate_pct,100
swc_core,cell_area_um2,608149
swc_core,core_area_um2,9.26988e+06
swc_core,die_area_um2,9.37244e+06
swc_core,excepted_endpoints,3592
swc_core,exceptions,10
swc_core,hold_slack_ns,0.059622
swc_core,max_delays_ns,21.308
swc_core,period_ns,8.51
swc_core,power_mw,257.786
swc_core,setup_slack_ns,0.131686
swc_core,synth_cells,22596
swc_core,timed_endpoints,21982
swc_core,wire_length_um,7.32645e+06
swc_port,bench_line_rate_pct,100
swc_port,cell_area_um2,568147
swc_port,core_area_um2,1.1083e+06
swc_port,die_area_um2,1.13387e+06
swc_port,excepted_endpoints,4480
swc_port,exceptions,17
swc_port,hold_slack_ns,0.033135
swc_port,max_delays_ns,21.308
swc_port,period_ns,8.51
swc_port,power_mw,45.3536
swc_port,setup_slack_ns,0.100763
swc_port,synth_cells,25183
swc_port,timed_endpoints,20195
swc_port,wire_length_um,1.63942e+06
