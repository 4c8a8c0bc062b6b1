# Edits of ECO round eco21

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_leads.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_skew.tcl]

# Top core_clk skew over registers and partitions (limit 0.8 ns), on round
# eco20's extraction. The read groups later than 4.70 ns at the slow corner
# come earlier on their own cells, the top registers earlier than 0.77 ns
# before the latest go behind a cell for each net, aimed 0.70 ns before it,
# and the leads of every read port are fitted again at both corners by
# swaps, under the new latest register. A trial on round eco19 found 131
# registers on 44 nets more than 0.75 ns before its latest, most of them
# by 0.75 to 0.76 ns, hence the wider floor.
eco_lower_read_groups 4.70 0.01
lassign [eco_register_span core_clk] low high
eco_raise_early_registers core_clk [expr {$high - 0.77}] [expr {$high - 0.70}] 0.02 30
eco_fit_sram_leads 0.2 0.5 0.17 0.40 0.005

lassign [eco_register_span core_clk] low high
puts [format "edits: top core_clk registers at %.3f to %.3f ns at slow" $low $high]

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
