# Edits of ECO round eco11

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# The last design-rule misses of round eco10 at sign-off (run T17), read
# again on its extraction at the slow corner:
# - u_seg_manager.u_refcount.link_wdata[8] and u_lookup.tag_q[27] hang on
#   the upper tree net clknet_7_23_0_core_clk_regs with clock slews of 212
#   and 192 ps (the first is 156.5 ps at the typical corner, against 150).
#   The next register clock pin has 172 ps. A buffer of their own takes them.
# - net11161 runs 900 um with 0.89 pF of wire from load_slew11162 (8x) to
#   u_port0/fsi_fcs[70] and its two diodes, which see 2.522 ns against
#   2.507. The net gets repeaters.
# - wire11947, wire11838 and wire12310, 1x buffers on partition outputs,
#   drive 0.30 to 0.305 pF of wire against their 0.30 pF limit. They become
#   8x drivers, with repeaters where their loads lie over 350 um away.
# All three nets have over 2.3 ns of setup slack and 0.78 ns of hold slack.
eco_buffer_slow_clock_sinks 0.185 sg13g2_buf_4 2
eco_repair_long_nets 6

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
