# Top constraints, functional mode

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in their functional path
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] swc_core.common.tcl]
