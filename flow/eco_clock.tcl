# Port register clock ECO on a routed level
# The tree is built and balanced on the placement's estimate, and the routed tree can still clock a
# level's core clock port registers outside their window. On the extraction, the clock buffer that drives the
# latest port register is swapped to a faster threshold voltage, and the one that drives the
# earliest to a slower one, one swap at a time, and a swap is kept only if it narrows the window.
# The flavours share one footprint, so no wire moves.

source $::env(FLOW_HOOKS)/common.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_clock.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_clock.spef
file delete $::env(RESULTS_DIR)/5_2_eco_clock.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The core clock's port registers; the top's APB registers have a clock of their own
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_pins [get_full_name $pin] 1
}
set port_pins {}
foreach pin [port_register_pins] {
  if {[dict exists $core_pins [get_full_name $pin]]} {
    lappend port_pins $pin
  }
}
# The earliest and latest port register: {arrival name} each
proc port_window {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  list [lindex $arrivals 0] [lindex $arrivals end]
}

# The next flavour of a buffer, faster or slower, or "" at the end of the ladder
proc next_flavour {master faster} {
  set ladder {_R _L _SL}
  if {![regexp {^(BUF.*_ASAP7_75t)(_R|_L|_SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $ladder $flavour] + ($faster ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return ""
  }
  return $base[lindex $ladder $index]
}

# The clock buffer that drives a register's clock pin
proc clock_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

lassign [port_window $port_pins] first last
puts [format "ECO: %d port registers clocked from %.1f to %.1f ps, %.1f ps apart" [llength $port_pins] \
  [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
set tried {}
set swaps 0
while {$swaps < 40} {
  lassign [port_window $port_pins] first last
  set spread [expr {[lindex $last 0] - [lindex $first 0]}]
  set kept 0
  foreach {end faster} [list $last 1 $first 0] {
    set cell [clock_driver [lindex $end 1]]
    if {$cell eq "" || "[get_full_name $cell] $faster" in $tried} {
      continue
    }
    set master [get_property $cell ref_name]
    set flavour [next_flavour $master $faster]
    if {$flavour eq ""} {
      lappend tried "[get_full_name $cell] $faster"
      continue
    }
    replace_cell $cell $flavour
    lassign [port_window $port_pins] new_first new_last
    set new_spread [expr {[lindex $new_last 0] - [lindex $new_first 0]}]
    if {$new_spread > $spread - 0.5} {
      replace_cell $cell $master
      lappend tried "[get_full_name $cell] $faster"
      continue
    }
    puts [format "ECO: %s from %s to %s, port registers %.1f ps apart" [get_full_name $cell] $master $flavour \
      $new_spread]
    incr swaps
    set kept 1
    break
  }
  if {!$kept} {
    break
  }
}
lassign [port_window $port_pins] first last
puts [format "ECO: %d swaps, port registers clocked from %.1f to %.1f ps, %.1f ps apart" $swaps [lindex $first 0] \
  [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
