# Edits of ECO round eco6: none. The round repairs hold on sign-off's
# extraction of round eco5, where one SRAM data pin behind an 8x buffer that
# round eco5 put after its register missed hold by 0.047 ns at the fast
# corner (run T10).

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
