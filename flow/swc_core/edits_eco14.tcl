# Edits of ECO round eco14

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Sign-off on the rebuilt round eco13 (run F1) misses one pin. wire11989, a
# 1x buffer on the partition output lkp_vid[22], drives 301.9 fF at the
# slow corner against its 0.30 pF limit, in both modes. It becomes an 8x
# driver, with repeaters if its loads lie over 350 um away.
eco_repair_long_nets 2

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
