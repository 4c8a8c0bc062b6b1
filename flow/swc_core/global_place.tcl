# Register columns and scan chains after global placement

source [file join [file dirname [info script]] columns.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# Stitch the top's eight chains by location, core domain first
scan_stitch -chains 8 -domains {core_clk hclk}
