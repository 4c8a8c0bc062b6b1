# Supply check
source $::env(PROJECT_DIR)/flow/common/checks.tcl

check_supplies
