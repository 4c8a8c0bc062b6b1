# Edits of ECO round eco22

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_leads.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_skew.tcl]

# Round eco20 chose the partitions' clock delay cells on wires estimated
# without their own nets. On round eco21's extraction u_port0 and u_port3
# came out 0.12 and 0.14 ns later than aimed (2.949 and 2.974 ns against
# 2.833 at the slow corner), and the top's core_clk skew over registers
# and partitions read 0.892 ns. The same aim again, by swaps alone, so
# that each net keeps its extracted wires.
eco_place_partition_clocks core_clk 0.8 0.05 0

# On the same extraction u_addr_table and u_bank5 led some read registers
# by 0.196 and 0.185 ns at the fast corner, under the window of 0.2 to
# 0.5 ns, which round eco21 had fitted to 0.205 and 0.209 ns. Fit every
# read port again at both corners, by swaps alone, as round eco19.
eco_fit_sram_leads 0.2 0.5 0.17 0.40 0.005

lassign [eco_register_span core_clk] low high
puts [format "edits: top core_clk registers at %.3f to %.3f ns at slow" $low $high]

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
