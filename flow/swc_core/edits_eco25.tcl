# Edits of ECO round eco25

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Flat timing on round eco24 still read scan_out[7] 0.010 ns short of hold
# at the fast corner behind the sg13g2_dlygate4sd2_1 of round eco24, whose
# route moved the path's other delays (scan_out[0] went from -0.052 to
# +0.020 ns). Its setup slack at the slow corner was 2.400 ns. The port's
# cell becomes the longest delay cell.
set port [[ord::get_db_block] findBTerm {scan_out[7]}]
set driver [sram_clock_driver [$port getNet]]
if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_dlygate4sd2_1"} {
  utl::error FLW 969 "edits: scan_out[7] is not driven by round eco24's delay cell"
}
$driver swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "edits: [$driver getName] in front of scan_out[7] from sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd3_1"

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
