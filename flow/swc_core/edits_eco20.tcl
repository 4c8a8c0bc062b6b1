# Edits of ECO round eco20

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_leads.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_skew.tcl]

# Top core_clk skew over registers and partitions (limit 0.8 ns). On run
# F3's round eco19 the top's registers spread from 4.004 to 4.920 ns at the
# slow corner and the partitions' registers sat at 4.44 to 4.55 ns by their
# view. The latest are read registers of u_bank4 and u_bank5: some behind
# delay cells of their own, and five groups on the five leaves of one tree
# buffer that drives a long wire. In the flat clock report the partitions'
# own SRAM clock pins came 0.3 ns before any top sink.
#
# The partitions' clock pins move later, to where their registers sit
# 0.05 ns inside the window that opens at the top's earliest register, and
# the tree buffer moves to its leaves. Round eco21 then fits the read
# groups on this round's extraction.
eco_place_partition_clocks core_clk 0.8 0.05
eco_move_slow_leaf_parents 0.3 2

# The later partition clocks take setup from the partitions' outputs: on
# a trial, scan_out[18] missed by 0.077 ns behind hold delay cells that the
# later clock no longer needs in full
eco_shorten_hold_delays 0.05 0.15

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
