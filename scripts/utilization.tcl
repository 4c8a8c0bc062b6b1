# Utilization of both levels
#
# Usage, from the project root: openroad -exit -no_splash scripts/utilization.tcl
# PORT_ODB and CORE_ODB default to each level's 6_final.odb. Exits 1 when a
# level is outside its target and 2 when a database cannot be read.

# Targets of the physical plans, in percent
set targets {
  swc_port {54.0 3.0 PORT}
  swc_core {52.0 3.0 CORE}
}

proc fail_to_run {message} {
  puts "utilization: FAIL, cannot run: $message"
  exit 2
}

set missed 0
foreach {level target} $targets {
  lassign $target wanted tolerance prefix
  set default build/flow/$level/results/ihp-sg13g2/$level/base/6_final.odb
  set path $default
  if {[info exists ::env(${prefix}_ODB)] && $::env(${prefix}_ODB) ne ""} {
    set path $::env(${prefix}_ODB)
  }
  if {![file exists $path]} {
    fail_to_run "$path does not exist"
  }

  # Read each level into a database of its own
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail_to_run "cannot read $path: $message"
  }
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $level} {
    fail_to_run "$path holds [$block getName], not $level"
  }
  puts "utilization: $level from $path"
  if {[file tail $path] ne "6_final.odb"} {
    puts "utilization: NOTE $level is not taken from its final database"
  }

  # Sum the cells and macros
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set cells 0.0
  set srams 0.0
  set partitions 0.0
  set fillers 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * $scale * [$master getHeight] * $scale}]
    if {[$master isBlock]} {
      if {[string match RM_IHPSG13_* [$master getName]]} {
        set srams [expr {$srams + $area}]
      } else {
        set partitions [expr {$partitions + $area}]
      }
    } elseif {[$master isFiller]} {
      set fillers [expr {$fillers + $area}]
    } elseif {[string match CORE* [$master getType]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * $scale * [$core dy] * $scale}]

  # The plans count cells and SRAMs over the core less the partitions
  set available [expr {$core_area - $partitions}]
  set utilization [expr {100.0 * ($cells + $srams) / $available}]
  set cells_only [expr {100.0 * $cells / ($available - $srams)}]
  puts [format "utilization: %s core %.0f um2, partitions %.0f um2, SRAMs %.0f um2, standard cells %.0f um2, fillers and decaps %.0f um2" \
    $level $core_area $partitions $srams $cells $fillers]
  puts [format "utilization: %s standard cells alone over the core less every macro %.1f%%" $level $cells_only]
  set line [format "%s: %.1f%% (standard cells and SRAMs over the core less the partitions), target %.1f +- %.1f" \
    $level $utilization $wanted $tolerance]
  if {abs($utilization - $wanted) > $tolerance} {
    puts "FAIL $line"
    incr missed
  } else {
    puts "pass $line"
  }
  dict set figures $level [format %.1f%% $utilization]
  odb::dbDatabase_destroy $database
}

set shown [join [lmap {level value} $figures {string cat "$level $value"}] ", "]
if {$missed > 0} {
  puts "utilization: FAIL, $missed levels outside their targets; $shown"
  exit 1
}
puts "utilization: pass, both levels within their targets; $shown"
exit 0
