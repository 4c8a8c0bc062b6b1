# Pin rows

# Port names for patterns, each bus in bit order
proc pin_names {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [regexp "^[string map {\[ \\\[ \] \\\]} $pattern]\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend matched [list [expr {$name eq $pattern ? -1 : $bit}] $name]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 921 "pins: no port matches $pattern"
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

# Spread pins evenly along one die edge, from one coordinate to another
# (um, west to east or south to north), alternating over the given layers
proc place_pin_row {edge from to names layers} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  if {$edge in {north south}} {
    set pitch 0.48
  } else {
    set pitch 0.42
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  if {$step * [llength $layers] < 2 * $pitch && $count > 1} {
    utl::error FLW 922 "pins: $count pins do not fit between $from and $to on the $edge edge"
  }
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    if {[dict exists $used $layer,$along]} {
      utl::error FLW 923 "pins: $name lands on a used track at $along"
    }
    dict set used $layer,$along 1
    switch $edge {
      north {set location [list $along $height]; set size {0.20 1.00}}
      south {set location [list $along 0.0]; set size {0.20 1.00}}
      east {set location [list $width $along]; set size {1.00 0.20}}
      west {set location [list 0.0 $along]; set size {1.00 0.20}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts "pins: $count on the $edge edge from $from to $to um"
}
