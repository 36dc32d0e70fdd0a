# Slice clock tree, after the tree is built

set block [ord::get_db_block]

# Find the tree's leaf buffers: those that drive flops and sit on no clock gate's branch
proc ungated {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set flops 0
  foreach load [[$output getNet] getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated [$inst findITerm A]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "the clock tree has no ungated leaf buffer"
}

# Hang each SRAM on a buffer driven like the leaf nearest its clock pin, so that the SRAM is
# clocked at the registers' level of the tree. The buffer is strong and kept from repair, since
# an SRAM's clock pins load it with up to 50 fF.
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  dict lappend macros $name $pin
}
dict for {name pins} $macros {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] "${name}_clock_buffer"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $clock_net
  }

  # Place the buffer just outside the pin edge
  set box [$inst getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - 2000}]
  } else {
    set x [expr {[$box xMax] + 1000}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "Clocked %s (%s) beside %s, %.1f um away" $name [join $pins ", "] [$nearest getName] \
    [expr {$best / 1000.0}]]
}
detailed_placement

# Put the port registers on early leaves. While the latest port register not yet tried is clocked
# over PORT_CLOCK_SPREAD ps after the earliest, on the placement's estimate at the slow corner, it
# moves onto the leaf net of the nearest port register that hangs from the same root of the tree and
# is clocked no later than the median. Each move is timed again and taken back unless the register
# gains at least 2 ps and no other port register ends over 1 ps later than it was or than the
# window's end, whichever is later, since a leaf slows with each load.
# Timing repair follows, so the moves' effect on hold is repaired with the rest.
source $::env(FLOW_HOOKS)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_HOOKS)/slice/port_clocks.tcl

set port_pins [port_register_pins]
set arrivals [port_arrivals $port_pins]
puts [format "Port registers: %d clocked from %.1f to %.1f ps, median %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]]
set moved 0
set tried {}
while {1} {
  set latest ""
  foreach entry [lreverse $arrivals] {
    if {[lindex $entry 1] ni $tried} {
      set latest $entry
      break
    }
  }
  if {$latest eq "" || [lindex $latest 0] - [lindex $arrivals 0 0] <= $::env(PORT_CLOCK_SPREAD)} {
    break
  }
  lassign $latest arrival name
  lappend tried $name
  set iterm [$block findITerm $name]
  set old_net [$iterm getNet]
  lassign [early_leaf $iterm $arrivals] net distance
  if {$net eq ""} {
    puts "Port registers: $name has no earlier leaf on its root to move to"
    continue
  }
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  set after [port_arrivals $port_pins]
  set gain 0.0
  set loss 0.0
  set window [expr {[lindex $arrivals 0 0] + $::env(PORT_CLOCK_SPREAD)}]
  foreach before $arrivals {
    lassign $before old_arrival pin
    set new_arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$pin eq $name} {
      set gain [expr {$old_arrival - $new_arrival}]
    } else {
      set loss [expr {max($loss, $new_arrival - max($old_arrival, $window))}]
    }
  }
  if {$gain < 2.0 || $loss > 1.0} {
    $iterm disconnect
    $iterm connect $old_net
    estimate_parasitics -placement
    puts [format "Port registers: %s to %s gains %.1f ps and pushes another %.1f ps late, taken back" $name \
      [$net getName] $gain $loss]
    continue
  }
  incr moved
  puts [format "Port registers: %s (%.1f ps) from %s to %s, %.1f um away, %.1f ps earlier" $name $arrival \
    [$old_net getName] [$net getName] $distance $gain]
  set arrivals $after
}
puts [format "Port registers: %d moved, now clocked from %.1f to %.1f ps" $moved [lindex $arrivals 0 0] \
  [lindex $arrivals end 0]]

# Stitch the scan chains anew in the order of the tree's branches
set ::scan_order tree
source $::env(FLOW_HOOKS)/scan_stitch.tcl

# Time and repair with the port budgets of the built tree
source $::env(FLOW_HOOKS)/cts_repair.tcl
