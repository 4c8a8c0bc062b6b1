# Setup repair on the global placement, before legalization

# Repair each violating endpoint's worst path only, up to a margin of
# 0.3 ns that the clock tree and global routing will take back. A full TNS
# pass had not ended its first round after five minutes on this partition,
# so it is left to the clock tree stage.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -setup_margin 0.3 -match_cell_footprint -verbose
