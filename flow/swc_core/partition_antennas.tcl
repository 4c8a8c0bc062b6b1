# Antenna diodes at the partitions' edges
#
# The partition's abstract carries no antenna areas, so a long top net that
# ends on a partition gate, or that a partition drives into a top gate, can
# break the antenna rule in the GDS while the router's check passes. Each such
# gate gets a diode beside it before global routing.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]

proc add_partition_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::partition_diode_master partition_antenna_$::partition_diode_count]
  incr ::partition_diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::partition_diode_master $diode
set ::partition_diode_count 0

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "swc_port"} continue
  set top_edge [[$partition getBBox] yMax]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    # Put the diode of a partition input just outside the partition, over its pin
    if {[$iterm isInputSignal]} {
      set y [expr {[$box yMin] >= $top_edge - $row ? $top_edge : [$box yMin] - $row}]
      add_partition_diode $net $x $y
      continue
    }

    # Put one beside every top gate that a partition output drives
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $partition || ![$sink isInputSignal] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] sink_x sink_y
      add_partition_diode $net $sink_x $sink_y
    }
  }
}
puts "partition_antennas: $::partition_diode_count diodes"

global_connect
detailed_placement
check_placement -verbose
