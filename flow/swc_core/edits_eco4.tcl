# Edits of ECO round eco4

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

eco_repair_long_nets 80
eco_size_weak_buffers

# Leave design rules to the edits above. The round's repair_design put 1x
# buffers at the driver's end of long nets in round eco3.
set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
