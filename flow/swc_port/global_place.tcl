# Scan chains and checks after global placement
source $::env(PROJECT_DIR)/flow/common/checks.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl

# Move the SRAM's read registers beside its output pins, just outside the
# halo. Where the placer put them, one read data net broke the pin's 64 fF
# limit in run P7, and repair leaves alone the nets that a macro drives.
set block [ord::get_db_block]
set row [ord::microns_to_dbu 3.78]
set site [ord::microns_to_dbu 0.48]
set halo [ord::microns_to_dbu 10.0]
set core_y [[$block getCoreArea] yMin]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set moved 0
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $sram || ![[$inst getMaster] isSequential]} continue
      set x [expr {([[$sram getBBox] xMin] - $halo - [[$inst getMaster] getWidth]) / $site * $site}]
      set y [expr {$core_y + ($pin_y - $core_y) / $row * $row}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "global_place: $moved read registers beside [$sram getName]"
}

# Stitch four chains by location, receive and transmit domains first, so
# that every chain ends in the core domain that the scan outputs are timed
# against
scan_stitch -chains 4 -domains {rx_clk tx_clk core_clk}

check_macros {R270}
check_constraints global_place {rx_rst_n tx_rst_n scan_en test_mode scan_in* scan_out*}
