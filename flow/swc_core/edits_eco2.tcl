# Edits of ECO round eco2

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the grid's narrow TopMetal2 strap. The floorplan's grid left a
# 3 um VSS strap over the SRAM row, 4.27 um from the 6 um VDD strap beside
# it, where TM2.bR wants 5.0. The other straps are 6 um wide, so a narrower
# one goes, with its TopVia2 cuts and its pin shape.
set strap_width [expr {round(6.0 * $dbu)}]
set trimmed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      if {min([$wire getDX], [$wire getDY]) >= $strap_width} continue
      lappend trimmed [list $net [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      odb::dbSBox_destroy $wire
    }
  }
}
set cuts 0
set pins 0
foreach strap $trimmed {
  lassign $strap net x0 y0 x1 y1
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
      set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set cy [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
      odb::dbSBox_destroy $wire
      incr cuts
    }
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
        odb::dbBPin_destroy $bpin
        incr pins
        break
      }
    }
  }
  puts [format "edits: removed %s TopMetal2 strap (%.2f %.2f) to (%.2f %.2f) um" $net \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "edits: [llength $trimmed] narrow TopMetal2 straps, $cuts vias and $pins pin shapes removed"
if {[llength $trimmed] != 1} {
  utl::error FLW 934 "edits: expected one narrow TopMetal2 strap, found [llength $trimmed]"
}

# Give the 2P RAMs' write clocks the lead of the read ports
set mean [clock_register_mean core_clk]
set aim [expr {$mean - 0.44}]
puts [format "edits: core_clk registers at %.3f ns, write clocks aimed at %.3f" $mean $aim]
eco_delay_write_clocks $aim

eco_size_weak_buffers

# Let setup repair change a cell's footprint, since every moved cell is
# legalized and rerouted in this round anyway
set ::env(MATCH_CELL_FOOTPRINT) 0
