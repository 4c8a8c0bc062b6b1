# Port budgets against the built tree, then timing repair
source $::env(PROJECT_DIR)/flow/common/checks.tcl
source $::env(PROJECT_DIR)/flow/common/sram_clock.tcl

# Read the constraints again, so that each port delay counts from the mean
# clock arrival at the partition's registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Clock the descriptor queue SRAM 0.2 to 0.5 ns ahead of its read registers
sram_clock_lead 0.42 0.2 0.5

repair_timing_helper
detailed_placement
check_placement -verbose

check_constraints cts {rx_rst_n tx_rst_n scan_en test_mode scan_in* scan_out*}
