# Edits of ECO round eco5

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Each partition's core_clk pin gets its own 16x driver
eco_buffer_partition_clocks core_clk sg13g2_buf_16

# Gates with slews over 0.8 ns within 0.5 ns of failing setup. Flat timing
# of round eco4 (run T10) missed setup by 0.223 ns behind a sg13g2_nand4_1
# that drives a 109 fF wire with a 1.95 ns slew toward a partition pin, on a
# path that the partition's views pass by 0.112 ns.
eco_buffer_weak_gates 200 0.5 0.8
eco_size_weak_buffers

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
