# Register columns beside the SRAMs

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# Cells that belong next to an SRAM pin: output registers and tie cells
proc swc::column_cells {sram} {
  set cells {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {$inst eq $sram || [$master isBlock]} continue
      if {[$iterm isOutputSignal] && [$master isSequential] && [$other isInputSignal]} {
        lappend cells [list $inst $y flop]
      } elseif {[$iterm isInputSignal] && [string match sg13g2_tie* [$master getName]]} {
        lappend cells [list $inst $y tie]
      }
    }
  }
  return $cells
}

# Put each cell in the column at the height of its pin, registers on the
# band side and tie cells against the SRAM edge, for detailed placement to
# legalize
set row [swc::dbu $::swc::row_height]
set site [swc::dbu $::swc::site_width]
set core [[$block getCoreArea] yMin]
set columns {}
foreach sram [$block getInsts] {
  set master [$sram getMaster]
  if {![$master isBlock] || [$master getName] eq "swc_port"} continue
  set edge [[$sram getBBox] xMin]
  set x0 [expr {$edge - [swc::dbu $::swc::column]}]
  lappend columns [list $x0 [[$sram getBBox] yMin] $edge [[$sram getBBox] yMax]]
  set moved 0
  foreach entry [swc::column_cells $sram] {
    lassign $entry inst y kind
    set width [[$inst getMaster] getWidth]
    if {$kind eq "flop"} {
      set x [expr {$x0 + $site}]
    } else {
      set x [expr {($edge - $width - $site) / $site * $site}]
    }
    set y [expr {$core + ($y - $core) / $row * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "columns: $moved cells beside [$sram getName]"
}

# Lift the blockages over the columns
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    if {[$box xMax] == $x1 && [$box yMin] == $y0} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}
