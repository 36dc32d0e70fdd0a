# Port register clock ECO on the routed slice

# Time the routed slice on its extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
report_worst_slack -max

# Find the registers on port paths, by their clock pins
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name eq "core_clk"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $end]]/CLK"]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}

# Sort them by their clock's arrival at the slow corner
set arrivals {}
foreach {name pin} $port_registers {
  lappend arrivals [list [get_property $pin arrival_max_rise] $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
puts [format "ECO: %d port registers clocked from %.1f to %.1f ps, median %.1f ps" [llength $arrivals] \
  $earliest [lindex $arrivals end 0] $median]

# Follow a clock net up through the tree's buffers to the net they all hang from: the clock port's
# net, or a clock gate's output
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getMTerm] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver getInst] findITerm A]
    set net [$net getNet]
  }
}

# Move each port register clocked over 25 ps after the earliest onto the leaf net of the nearest port
# register that hangs from the same root and is clocked no later than the median. The tree's leaves
# all end within a few microns of their registers, so the moved pin needs only a short wire.
set block [ord::get_db_block]
set late_limit [expr {$earliest + 25.0}]
set moved {}
set touched {}
foreach entry $arrivals {
  lassign $entry arrival name
  if {$arrival <= $late_limit} {
    continue
  }
  set iterm [$block findITerm $name]
  set root [clock_root [$iterm getNet]]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set shortest 1e12
  foreach candidate $arrivals {
    lassign $candidate candidate_arrival candidate_name
    if {$candidate_arrival > $median} {
      break
    }
    set candidate_iterm [$block findITerm $candidate_name]
    if {[clock_root [$candidate_iterm getNet]] ne $root} {
      continue
    }
    lassign [$candidate_iterm getAvgXY] found candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $candidate_name
    }
  }
  if {$nearest eq ""} {
    error "no early port register hangs from $root beside $name"
  }
  set old_net [$iterm getNet]
  set new_net [[$block findITerm $nearest] getNet]
  lappend moved [list $name $arrival [$old_net getName] [$new_net getName] [expr {$shortest / 1000.0}]]
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
}
if {[llength $moved] == 0} {
  puts "ECO: no port register is clocked over 25 ps after the earliest"
  return
}

# Reconnect the late registers and route the touched clock nets again
global_route -start_incremental
foreach entry $moved {
  lassign $entry name arrival old_name new_name distance
  set iterm [$block findITerm $name]
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
  puts [format "ECO: %s (%.1f ps) from %s to %s, %.1f um away, both from %s" $name $arrival $old_name \
    $new_name $distance [clock_root [$block findNet $new_name]]]
}
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

# Report the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
set arrivals {}
foreach {name pin} $port_registers {
  lappend arrivals [get_property [get_pins $name] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "ECO: %d port registers now clocked from %.1f to %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end]]
