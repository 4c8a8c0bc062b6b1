# Edits of ECO round eco24

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Flat timing on round eco23 missed hold at the fast corner on three scan
# outputs (scan_out[0] by 0.052 ns, scan_out[7] by 0.011, scan_out[9] by
# 0.004): their hold budget counts from the mean arrival of core_clk
# registers, which the partitions' later clocks of round eco20 moved
# later, while the top's own timing on the partitions' views read them
# met. Each gets a delay cell in place of its port buffer, the longer one
# where its setup slack at the slow corner leaves room for it.
foreach port {scan_out[0] scan_out[7] scan_out[9]} {
  set slack [get_property [get_ports $port] slack_max]
  if {![string is double -strict $slack] || $slack < 0.25} {
    utl::error FLW 968 "edits: $port has $slack ns of setup slack, too little for a delay cell"
  }
  set master [expr {$slack > 0.5 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
  puts [format "edits: %s with %.3f ns of setup slack" $port $slack]
  eco_delay_output_ports [list $port] $master
}

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
