# Scan chains and checks after global placement
source $::env(PROJECT_DIR)/flow/common/checks.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl

# Stitch four chains by location, receive and transmit domains first, so
# that every chain ends in the core domain that the scan outputs are timed
# against
scan_stitch -chains 4 -domains {rx_clk tx_clk core_clk}

check_macros {R270}
check_constraints global_place {rx_rst_n tx_rst_n scan_en test_mode scan_in* scan_out*}
