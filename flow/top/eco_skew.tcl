# Clock ECO between the levels on the routed top

# Time the routed top on its extraction
source $::env(FLOW_HOOKS)/top/slice_clock.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]
report_worst_slack -max

lassign [slice_port_window] ::port_first ::port_last

# Collect the slices and the top's port registers beside them
set block [ord::get_db_block]
set ::slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cls_slice"} {
    lappend ::slice_insts [$inst getName]
  }
}
set ::register_pins [slice_port_registers $::slice_insts]

# Measure the skew between the levels' port registers at the slow corner, as flat timing judges it:
# the larger distance from one side's earliest to the other side's latest. The slices' side is read
# SLICE_CLOCK_LEAD ps later than the router's extraction and the slice's view give, as flat timing on
# sign-off's extraction reads it (the lead that the tree aims at).
proc level_skew {} {
  set register_first 1e9
  set register_last 0.0
  foreach pin $::register_pins {
    set arrival [get_property $pin arrival_max_rise]
    set register_first [expr {min($register_first, $arrival)}]
    set register_last [expr {max($register_last, $arrival)}]
  }
  set slice_first 1e9
  set slice_last 0.0
  foreach slice $::slice_insts {
    set pin [get_pins $slice/core_clk]
    set latest [expr {[get_property $pin arrival_max_rise] + [slice_insertion [get_property $pin slew_max_rise]]}]
    set slice_first [expr {min($slice_first, $latest - $::port_first + $::env(SLICE_CLOCK_LEAD))}]
    set slice_last [expr {max($slice_last, $latest - $::port_last + $::env(SLICE_CLOCK_LEAD))}]
  }
  set registers_late [expr {$register_last - $slice_first}]
  set slices_late [expr {$slice_last - $register_first}]
  puts [format "ECO: top port registers at %.1f to %.1f ps, slice port registers at %.1f to %.1f ps, skew %.1f ps" \
    $register_first $register_last $slice_first $slice_last [expr {max($registers_late, $slices_late)}]]
  list [expr {max($registers_late, $slices_late)}] [expr {$registers_late > $slices_late}]
}

# Leave the tree as built when the skew keeps half of the 40 ps limit in hand
set limit 20.0
lassign [level_skew] skew registers_late
if {$skew <= $limit} {
  puts "ECO: the skew between the levels is within $limit ps"
  return
}

# Trim the delay buffers ahead of the top's registers, one at a time, to a faster threshold voltage
# where the registers are late and to a slower one where the slices are late. The flavours share
# one footprint, so no wire moves.
set from _L
set to [expr {$registers_late ? "_SL" : "_R"}]
set delays {}
foreach inst [$block getInsts] {
  if {[string match register_clock_delay_*_buffer [$inst getName]] &&
      [string match *$from [[$inst getMaster] getName]]} {
    lappend delays $inst
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delays] {
  set master [[$inst getMaster] getName]
  set trimmed [string range $master 0 end-[string length $from]]$to
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $trimmed
  lassign [level_skew] trimmed_skew
  if {$trimmed_skew >= $skew} {
    replace_cell [$inst getName] $master
    $inst setDoNotTouch 1
    break
  }
  $inst setDoNotTouch 1
  puts [format "ECO: %s from %s to %s, skew %.1f ps" [$inst getName] $master $trimmed $trimmed_skew]
  set skew $trimmed_skew
  if {$skew <= $limit} {
    break
  }
}
puts [format "ECO: skew between the levels %.1f ps" $skew]
