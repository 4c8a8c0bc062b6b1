# Antenna diodes at the partitions' edges
#
# The partition's abstract carries no antenna areas, so a long top net that
# ends on a partition gate, or that a partition drives into a top gate, can
# break the antenna rule in the GDS while the router's check passes. Such
# gates get a diode beside them before global routing.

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
set ::partition_diode_skipped 0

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

    # Put one beside each top gate that a partition output drives, the
    # farthest first, as far as the fanout limit of 8 allows. Diodes past the
    # limit made repair after global route split each net again, which took
    # over 40 minutes in run T8.
    set loads 0
    set sinks {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      incr loads
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] sink_x sink_y
      lappend sinks [list [expr {abs($sink_x - $x) + abs($sink_y - [$box yMin])}] $sink_x $sink_y]
    }
    set budget [expr {8 - $loads}]
    foreach sink [lsort -integer -decreasing -index 0 $sinks] {
      lassign $sink distance sink_x sink_y
      if {$budget <= 0} {
        incr ::partition_diode_skipped
        continue
      }
      add_partition_diode $net $sink_x $sink_y
      incr budget -1
    }
  }
}
puts "partition_antennas: $::partition_diode_count diodes, $::partition_diode_skipped gates left to the router's antenna repair"

global_connect
detailed_placement
check_placement -verbose
