name,figure,value
swc_port,cell_area_um2,559918
swc_port,core_area_um2,1.1083e+06
swc_port,die_area_um2,1.13387e+06
swc_port,excepted_endpoints,458
swc_port,exceptions,16
swc_port,hold_slack_ns,-0.77125
swc_port,max_delays_ns,21.308
swc_port,period_ns,8.51
swc_port,setup_slack_ns,0.087035
swc_port,synth_cells,24703
swc_port,timed_endpoints,20012
swc_port,wire_length_um,1.6312e+06
