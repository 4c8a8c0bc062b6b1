# Partition footprints in the power grid

# The cell grid's TopMetal1 straps run across the partitions, whose own
# supply straps use that layer. Cut the straps back to the partitions' edges
# and keep only the vias that land on a partition's supply pins.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set margin [expr {[$block getDbUnitsPerMicron] * 2}]

set footprints {}
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swc_port"} continue
  set box [$inst getBBox]
  lappend footprints [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "TopMetal1"} continue
      lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

proc swc::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc swc::inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}
}

set cut 0
set dropped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      set footprint ""
      foreach candidate $footprints {
        if {[swc::overlaps $box $candidate]} { set footprint $candidate }
      }
      if {$footprint eq ""} continue

      # Drop vias over a partition unless they land on one of its pins
      if {[$wire isVia]} {
        set landed 0
        foreach pin $pins {
          if {[swc::inside $box $pin]} { set landed 1 }
        }
        if {!$landed} {
          odb::dbSBox_destroy $wire
          incr dropped
        }
        continue
      }

      # Split a TopMetal1 strap around the partition
      if {[[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lassign $box x0 y0 x1 y1
      lassign $footprint fx0 fy0 fx1 fy1
      set layer [$wire getTechLayer]
      set shape [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      if {$y0 < $fy0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $fy0 $shape
      }
      if {$y1 > $fy1} {
        odb::dbSBox_create $swire $layer $x0 $fy1 $x1 $y1 $shape
      }
      incr cut
    }
  }
}
puts "pdn_partitions: cut $cut TopMetal1 straps and dropped $dropped vias over the partitions"
