# Edits of ECO round eco3

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

eco_size_weak_buffers
eco_buffer_weak_gates 200

# Let setup repair change a cell's footprint, since every moved cell is
# legalized and rerouted in this round anyway
set ::env(MATCH_CELL_FOOTPRINT) 0
