# Scan flip-flops
source $::env(PROJECT_DIR)/flow/common/checks.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl

check_constraints floorplan {rx_rst_n tx_rst_n scan_en test_mode scan_in* scan_out*}

# Swap before the power grid exists
scan_insert scan_en
