# Edits of ECO round eco12

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# The project's own checks on round eco10 miss three items that round eco11
# leaves as they were (run T18):
# - Flat timing misses hold at scan_out[8] by 0.068 ns at the fast corner in
#   both modes, where the top's timing has +0.141 ns. Its setup slack is
#   2.1 ns at the slow corner.
# - The block's core_clk registers meet within 0.801 ns at the slow corner
#   (limit 0.80): five registers on upper tree nets arrive at 3.766 to
#   3.790 ns and the latest read registers of u_bank4 at 4.567 ns.
# - The early read-register groups of u_bank4 and u_bank5 arrive up to
#   0.18 ns before the latest, which the tree's own wires make late, and
#   lead their SRAM by only 0.181 and 0.184 ns at the fast corner, while
#   the latest lead it by 0.502 and 0.504 ns at the slow corner.
eco_delay_output_ports {scan_out[8]} sg13g2_dlygate4sd3_1
eco_delay_early_registers core_clk 3.79 sg13g2_buf_4 5
eco_raise_sram_groups {u_bank4.u_macro/A_CLK u_bank5.u_macro/A_CLK} 0.02 0.49 0.01

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
