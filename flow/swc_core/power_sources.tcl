# Supply feed points of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set west [expr {[ord::dbu_to_microns [$die xMin]] + 1.0}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 1.0}]

# Print both ends of every TopMetal2 strap that spans the die, as the
# [power] sources of the sign-off configuration
foreach net {VDD VSS} {
  set heights {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      lappend heights [format %.2f [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
    }
  }
  set points {}
  foreach y [lsort -real -unique $heights] {
    lappend points "\[\"TopMetal2\", $west, $y\]" "\[\"TopMetal2\", $east, $y\]"
  }
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
