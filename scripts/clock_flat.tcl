# Flat clock report of the switching core
#
# Usage, from the project root: sta -no_splash -exit scripts/clock_flat.tcl
# The settings are those of flat_session.tcl, in the functional mode only.
# Exits 1 when a target is missed and 2 when it cannot run.

set script [file normalize [info script]]
source [file join [file dirname $script] flat_session.tcl]
set flat::tool clock_flat

# Targets of the clock plan across the block
set insertion_limits {core_clk 5.1 hclk 5.1 rx_clk* 4.6 tx_clk 4.6}
set skew_limit 0.8
set lead_window {0.2 0.5}
set crossing_limit 0.5
# Spread of tx_clk over the four partition pins
set balance_limit 0.1

set missed 0
proc check {ok message} {
  if {$ok} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr ::missed
  }
}

proc is_sram {pin} {
  return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc instance_of {name} {
  return [join [lrange [split $name /] 0 end-1] /]
}

# Clock pins of the registers fed from a pin, through buffers and delay cells
proc registers_from {pin depth} {
  set found {}
  if {$depth < 0} {
    return $found
  }
  foreach load [flat::loads_of $pin] {
    set instance [instance_of [get_full_name $load]]
    set clock [get_pins -quiet $instance/CLK]
    if {[llength $clock]} {
      lappend found $clock
      continue
    }
    set reference [get_property [get_cells $instance] ref_name]
    if {[regexp {^sg13g2_(buf|dlygate)} $reference]} {
      lappend found {*}[registers_from [get_pins $instance/X] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Clock pin of the register or SRAM port that owns a data or output pin
proc clock_pin_of {pin} {
  set name [get_full_name $pin]
  set instance [instance_of $name]
  set clock [get_pins -quiet $instance/CLK]
  if {[llength $clock]} {
    return $clock
  }
  if {[regexp {^([AB])_} [lindex [split $name /] end] -> port]} {
    return [get_pins -quiet $instance/${port}_CLK]
  }
  return ""
}

if {[flat::in_session]} {
  flat::load
  set figures {}

  # Insertion and skew of each clock at every sink
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    set registers {}
    set kinds {top {} partition {} sram {}}
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock $name -clock_pins] {
      set value [flat::arrival $pin]
      if {$value eq ""} {
        continue
      }
      lappend values $value
      if {$earliest eq "" || $value < [lindex $earliest 0]} {
        set earliest [list $value [get_full_name $pin]]
      }
      if {$latest eq "" || $value > [lindex $latest 0]} {
        set latest [list $value [get_full_name $pin]]
      }
      if {[is_sram $pin]} {
        dict lappend kinds sram $value
        continue
      }
      lappend registers $value
      if {[flat::level_of [get_full_name $pin]] eq "top"} {
        dict lappend kinds top $value
      } else {
        dict lappend kinds partition $value
      }
    }
    if {[llength $values] == 0} {
      flat::fail_to_run "no sink of $name has an arrival"
    }
    dict for {kind list} $kinds {
      if {[llength $list]} {
        lassign [flat::summary $list] mean low high
        puts [format "clock_flat: %s at %s sinks: %d, mean %.3f, %.3f to %.3f ns" $name $kind [llength $list] $mean $low $high]
      }
    }
    lassign [flat::summary $values] mean low high
    set limit 99.0
    foreach {pattern bound} $insertion_limits {
      if {[string match $pattern $name]} {
        set limit $bound
      }
    }
    check [expr {$high <= $limit}] [format "insertion %s: mean %.3f, %.3f to %.3f ns over %d sinks, limit %.1f" \
      $name $mean $low $high [llength $values] $limit]
    dict set figures insertion $name $high
    puts [format "clock_flat:   earliest sink of %s %.3f ns at %s" $name {*}$earliest]
    puts [format "clock_flat:   latest sink of %s %.3f ns at %s" $name {*}$latest]

    # The core clock meets at registers and SRAMs alike, the others at their registers
    if {$name ne "core_clk" && [llength $registers]} {
      lassign [flat::summary $registers] mean low high
    }
    check [expr {$high - $low <= $skew_limit}] [format "skew %s: %.3f ns, limit %.2f" $name [expr {$high - $low}] $skew_limit]
    dict set figures skew $name [expr {$high - $low}]
  }

  # Lead of each SRAM clock over the registers of its read data
  lassign $lead_window lead_low lead_high
  set all_leads {}
  foreach cell [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      continue
    }
    set instance [get_full_name $cell]
    foreach port {A B} {
      set clock_pin [get_pins -quiet $instance/${port}_CLK]
      if {![llength $clock_pin]} {
        continue
      }
      set sram_arrival [flat::arrival $clock_pin]
      if {$sram_arrival eq ""} {
        continue
      }
      set leads {}
      foreach pin [get_pins -quiet $instance/${port}_DOUT*] {
        foreach register [registers_from $pin 3] {
          set value [flat::arrival $register]
          if {$value ne ""} {
            lappend leads [expr {$value - $sram_arrival}]
          }
        }
      }
      if {[llength $leads] == 0} {
        continue
      }
      lappend all_leads {*}$leads
      lassign [flat::summary $leads] mean low high
      check [expr {$low >= $lead_low && $high <= $lead_high}] [format "sram %s %s_CLK: leads its %d read registers by %.3f to %.3f ns, window %.1f to %.1f" \
        $instance $port [llength $leads] $low $high $lead_low $lead_high]
    }
  }
  if {[llength $all_leads]} {
    dict set figures lead [lrange [flat::summary $all_leads] 1 2]
  }

  # hclk against core_clk at the registers of their crossings. The path
  # ends are freed by the next timing query, so take their pins first.
  set pairs {}
  foreach {from to} {hclk core_clk core_clk hclk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      lappend pairs [list [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  set offsets {}
  set widest ""
  foreach pair $pairs {
    lassign $pair start finish
    if {[get_property $start is_port] || [get_property $finish is_port]} {
      continue
    }
    set launch [clock_pin_of $start]
    set capture [clock_pin_of $finish]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set launch_arrival [flat::arrival $launch]
    set capture_arrival [flat::arrival $capture]
    if {$launch_arrival eq "" || $capture_arrival eq ""} {
      continue
    }
    set offset [expr {$capture_arrival - $launch_arrival}]
    lappend offsets $offset
    if {$widest eq "" || abs($offset) > abs([lindex $widest 0])} {
      set widest [list $offset "[get_full_name $launch] -> [get_full_name $capture]"]
    }
  }
  if {[llength $offsets]} {
    lassign [flat::summary $offsets] mean low high
    set worst [expr {max(abs($low), abs($high))}]
    check [expr {$worst <= $crossing_limit}] [format "crossing hclk and core_clk: %d register pairs, capture minus launch %.3f to %.3f ns, limit %.1f" \
      [llength $offsets] $low $high $crossing_limit]
    puts [format "clock_flat:   widest %.3f ns at %s" {*}$widest]
    dict set figures crossing $worst
  } else {
    puts "clock_flat: no register pair between hclk and core_clk"
  }

  # tx_clk at the four partition pins, taken at the first cells inside
  set arrivals {}
  foreach partition $flat::partitions {
    set values {}
    foreach load [flat::loads_of [get_pins $partition/tx_clk]] {
      if {[string match $partition/* [get_full_name $load]]} {
        set value [flat::arrival $load]
        if {$value ne ""} {
          lappend values $value
        }
      }
    }
    if {[llength $values] == 0} {
      flat::fail_to_run "tx_clk has no arrival inside $partition"
    }
    set value [lindex [flat::summary $values] 2]
    lappend arrivals $value
    puts [format "clock_flat: tx_clk at %s/tx_clk %.3f ns" $partition $value]
  }
  lassign [flat::summary $arrivals] mean low high
  check [expr {$high - $low <= $balance_limit}] [format "balance tx_clk: the four partition pins within %.3f ns, limit %.2f" \
    [expr {$high - $low}] $balance_limit]
  dict set figures balance [expr {$high - $low}]

  dict set figures missed $missed
  flat::save $figures
  exit [expr {$missed > 0 ? 1 : 0}]
}

set corners [flat::setting CORNERS {slow typ fast}]
flat::prepare $corners
set results [flat::sessions $script func $corners]

# Summary of every corner
set failed 0
set broken 0
dict for {key result} $results {
  lassign $key mode corner
  set figures [dict get $result figures]
  if {[dict get $result status] == 2 || $figures eq ""} {
    puts "clock_flat: $corner did not run"
    incr broken
    continue
  }
  set insertion [dict get $figures insertion]
  set skew [dict get $figures skew]
  puts [format "clock_flat: %s: core_clk insertion %.3f ns and skew %.3f ns, tx_clk insertion %.3f ns and pin balance %.3f ns, %d targets missed" \
    $corner [dict get $insertion core_clk] [dict get $skew core_clk] [dict get $insertion tx_clk] [dict get $figures balance] [dict get $figures missed]]
  if {[dict get $figures missed] > 0} {
    incr failed
  }
}

set note [expr {$flat::estimate ? ", ESTIMATED parasitics" : ""}]
if {$broken > 0} {
  puts "clock_flat: FAIL, $broken corners did not run$note"
  exit 2
}
if {$failed > 0} {
  puts "clock_flat: FAIL, targets missed at $failed of [dict size $results] corners$note"
  exit 1
}
puts "clock_flat: pass, every target met at [dict size $results] corners$note"
exit 0
