# Edits of ECO round eco7

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Bring every partition clock pin to the latest of them
eco_balance_partition_clocks core_clk 0.015

# Bring every top SRAM's read registers to 4.40 ns at the slow corner and
# its clock pin 0.49 ns ahead of the latest of them
eco_trim_sram_leads 4.40 0.49 0.01

# Repair the paths that the later clocks broke
eco_buffer_partition_outputs 0.1 0.4
eco_shorten_hold_delays 0.1 0.1
eco_size_weak_buffers

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
