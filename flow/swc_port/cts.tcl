# Port budgets against the built tree, then timing repair
source $::env(PROJECT_DIR)/flow/common/checks.tcl
source $::env(PROJECT_DIR)/flow/common/sram_clock.tcl

# Read the constraints again, so that each port delay counts from the mean
# clock arrival at the partition's registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Clock the descriptor queue SRAM 0.2 to 0.5 ns ahead of its read registers.
# The lead shrinks 2.1 times from the slow corner to the fast one, so the
# window holds at both only for about 0.43 to 0.5 ns at slow, and the routed
# lead came out up to 0.035 ns under this estimate. Aim high in that band
# and leave 0.005 ns under its top.
sram_clock_lead 0.47 0.2 0.5 0.005

repair_timing_helper
detailed_placement
check_placement -verbose

check_constraints cts {rx_rst_n tx_rst_n scan_en test_mode scan_in* scan_out*}
