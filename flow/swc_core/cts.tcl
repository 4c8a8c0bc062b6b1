# Clock balance and timing repair after the top's clock tree

source $::env(PROJECT_DIR)/flow/common/checks.tcl

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/swc_core/clock_balance.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

check_constraints cts {core_rst_n pcs*_rx_rst_n tx_rst_n scan_en test_mode scan_in* scan_out*}
