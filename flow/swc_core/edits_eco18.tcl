# Edits of ECO round eco18

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]
source [file join $::env(PROJECT_DIR) flow swc_core eco_leads.tcl]

# Centre hclk on its crossing with core_clk
eco_center_clock hclk core_clk 0.45

# Fit the SRAM leads at both corners. A port left with under 10 ps of room
# gets its long delay cells split, whose new nets only round eco19 sees.
eco_fit_sram_leads 0.2 0.5 0.17 0.40 0.015 0.010

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
