# Edits of ECO round eco10

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Tune the read register groups and SRAM clock pins again on round eco9's
# extraction, by swaps alone. On round eco8's cells, routed, the latest
# group of each SRAM led by 0.477 to 0.525 ns at the slow corner, not the
# 0.495 ns aimed at (run T12).
eco_tune_sram_leads 4.40 0.495 0.005 0

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
