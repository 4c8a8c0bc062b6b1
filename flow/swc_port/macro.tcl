# Descriptor queue SRAM

# Turn it so that its pins face west, against the east edge of the core,
# centred between north and south on a row boundary
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set sram $inst
  }
}
if {$sram eq ""} {
  utl::error FLW 931 "macro: no descriptor queue SRAM in the netlist"
}

set master [$sram getMaster]
set width [$master getHeight]
set height [$master getWidth]
set x [expr {[$core xMin] + ([$core xMax] - [$core xMin] - $width) / $site * $site}]
set y [expr {[$core yMin] + ([$core yMax] - [$core yMin] - $height) / 2 / $row * $row}]

$sram setOrient R270
$sram setLocation $x $y
$sram setPlacementStatus FIRM
puts "macro: [$sram getName] R270 at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
