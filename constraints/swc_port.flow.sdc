# Port partition, flow constraints

source $::env(PROJECT_DIR)/constraints/swc_port.func.sdc

# Leave scan_en and test_mode free in the flow, so that repair buffers the
# scan enable's 4,438 loads and reaches the shift paths for hold. Sign-off
# holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The kit's fanout limit, also on nets that the ports drive
set_max_fanout 8 [current_design]
