# Edits of ECO round eco8

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Tune the clock cells of round eco7 on its extracted wires. The partition
# pins go 0.1 ns after the earliest, so that the descriptor queues' write
# clocks, the block's earliest sinks, stay within 0.8 ns of the read
# registers of the top's SRAMs at 4.40 ns.
eco_tune_partition_clocks core_clk 0.10
eco_tune_sram_leads 4.40 0.495 0.005

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
