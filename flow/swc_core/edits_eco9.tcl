# Edits of ECO round eco9

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Tune the partition pins again on round eco8's extraction, by swaps alone.
# The cells that round eco8 added came out late on their new nets, so the
# pins arrived 2.84 to 3.06 ns at the slow corner, and the top's hold
# repair had read the latest of them early (run T12).
eco_tune_partition_clocks core_clk 0.0 0

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
