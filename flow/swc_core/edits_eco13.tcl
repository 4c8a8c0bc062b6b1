# Edits of ECO round eco13

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Round eco12's new cells in front of the early read-register groups of
# u_bank4 and u_bank5 came out up to 0.12 ns later than aimed once routed,
# so those groups now arrive at 4.54 to 4.68 ns at the slow corner and lead
# their SRAM by up to 0.596 ns (run T18). Swap them back toward the
# groups without cells of their own, at 4.54 to 4.57 ns.
eco_tune_sram_leads 4.56 0.49 0.005 0 {u_bank4.u_macro/A_CLK u_bank5.u_macro/A_CLK}

# Round eco11's buffer in front of u_lookup.tag_q[27] moved it off its read
# group, and one group of the address table's read registers now arrives
# at 4.215 ns, 0.306 ns after its SRAM, behind a single 16x buffer.
eco_tune_sram_leads 4.40 0.495 0.005 0 {u_addr_table.u_macro/A_CLK}

# Delay the 2P RAMs' write clock pins, which round eco2 aimed at the
# registers' mean less the read ports' lead, to about 3.9 ns at the slow
# corner. Flat clock timing reads the earliest SRAM clock pin at 3.46 ns,
# 1.11 ns ahead of the latest sink (limit 0.8); round eco13 showed that pin
# to be none of these two, since it stayed at 3.46 ns (run T18).
eco_delay_write_clocks 4.00

# Delay the next earliest registers after round eco12's buffers. Run T18's
# layout had three such clock nets and the rebuilt one of run F1 has four,
# so the round allows four.
eco_delay_early_registers core_clk 3.82 sg13g2_buf_4 4

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
