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

# Time and repair with the port budgets of the built tree
source $::env(FLOW_HOOKS)/cts_repair.tcl
