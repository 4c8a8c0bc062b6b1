# Scan flip-flops of the top

source [file join [file dirname [info script]] .. common scan.tcl]

# Swap before the power grid exists, which scan_replace does not survive
scan_insert scan_en
