# Port budgets against the built tree, then timing repair
source $::env(PROJECT_DIR)/flow/common/checks.tcl

# Read the constraints again, so that each port delay counts from the mean
# clock arrival at the partition's registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

check_constraints cts {rx_rst_n tx_rst_n scan_in* scan_out*}
