# Edits of ECO round eco19

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_leads.tcl]

# Fit again on round eco18's wires, by swaps alone. A port with 5 ps of
# room stays as it is, since every swap routes its cell's nets again.
eco_center_clock hclk core_clk 0.45
eco_fit_sram_leads 0.2 0.5 0.17 0.40 0.005

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
