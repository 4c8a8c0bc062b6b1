# Edits of ECO round eco23

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Sign-off on round eco22 found one net over the slew limit at the slow
# corner: fs_fcs[58], which u_port1 drives to u_port0 beside it and to a
# buffer 760 um away, read 2.516 ns at that buffer against 2.507 (it read
# 2.50 on the flow's own timing). Each partition output whose slew is over
# 2.3 ns gets an 8x buffer at its pin, whatever its slack.
eco_buffer_partition_outputs 100.0 2.3

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
