# Top clock tree, after the tree is built

set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set ::trunk_cells {}

# Add a clock buffer at a place in microns, driving a new net of the given name.
# The instance takes the name with _buffer, since a netlist keeps nets and instances in one scope.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# Find the west end of the strip's rows, the port and each slice's clock pin
set slice_east 0
foreach entry $::slice_clock_pins {
  set slice_east [expr {max($slice_east, [[[$block findInst [lindex $entry 0]] getBBox] xMax])}]
}
set strip_x 1e12
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] > $slice_east} {
    set strip_x [expr {min($strip_x, [[$row getBBox] xMin] / 1000.0)}]
  }
}
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {[$port_box xMin] / 1000.0 - 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]
set slices {}
foreach entry $::slice_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  lappend slices [list $inst [expr {$y / 1000.0}]]
}
set slices [lsort -real -index 1 $slices]

# Add a chain of clock buffers evenly spaced from one place to another, the last at the far end,
# and return the net that the last one drives
proc clock_chain {name master input x0 y0 x1 y1 stages} {
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [clock_buffer ${name}_$stage $master $net $x $y]
  }
  return $net
}

# Build the slice trunk: a root at the port, a branch level with the middle slice of each half of
# the column, and a leaf beside each slice's clock pin. Repeaters keep every wire under 45 um, and
# every slice is reached through the same six buffers, so that the trunk is made of cell delay
# like the register tree and follows it from corner to corner.
set trunk_master BUFx12f_ASAP7_75t_L
set repeater_master BUFx6f_ASAP7_75t_L
set leaf_master BUFx4_ASAP7_75t_L
set strip_middle [expr {$strip_x + 8.0}]
set root_net [clock_buffer slice_clock_root $trunk_master $port_net $port_x $port_y]
foreach half {south north} members [list [lrange $slices 0 2] [lrange $slices 3 5]] {
  set branch_y [lindex $members 1 1]
  set branch_net [clock_chain slice_clock_$half $repeater_master $root_net $port_x $port_y \
    $strip_middle $branch_y 2]
  set branch_net [clock_buffer slice_clock_${half}_branch $trunk_master $branch_net $strip_middle $branch_y]

  # Send the middle slice's clock out half a slice pitch and back, as long a way as its neighbours'
  set half_pitch [expr {([lindex $members 2 1] - [lindex $members 0 1]) / 4}]
  foreach entry $members {
    lassign $entry inst y
    set index [string index [$inst getName] end]
    set leaf_x [expr {$strip_x + 0.5}]
    set repeater_y [expr {$y == $branch_y ? $y + $half_pitch : ($branch_y + $y) / 2}]
    set leaf_net [clock_chain slice_clock_leaf_$index $repeater_master $branch_net $strip_middle $branch_y \
      $leaf_x $repeater_y 1]
    set leaf_net [clock_buffer slice_clock_leaf_$index $leaf_master $leaf_net $leaf_x $y]
    [$inst findITerm core_clk] connect $leaf_net
  }
}
global_connect
detailed_placement
puts "Built the slice trunk from [$port_net getName] to [llength $slices] slice clock pins"

# Find the top's port registers and read the slice's insertion delay
source $::env(FLOW_HOOKS)/top/slice_clock.tcl
set register_pins [slice_port_registers [lmap entry $::slice_clock_pins {lindex $entry 0}]]

# Delay the top's port registers that are clocked well before the rest of their set: its own port
# registers on core_clk, and its registers that meet the slices' pins. The tree builder hangs a
# gated branch one or two buffer levels below its gate, so registers behind a gate can be clocked
# up to 35 ps after ungated ones beside them. Each early group on one clock net, within 20 um,
# gets a buffer beside it; one that clocks a register over 3 ps after the set's latest is made
# faster or taken back.
set port_sets [dict create]
foreach pin [port_register_pins] {
  if {"core_clk" in [get_full_name [get_property $pin clocks]]} {
    dict lappend port_sets ports $pin
  }
}
dict set port_sets slices $register_pins
proc port_set_arrivals {pins} {
  lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]
}
proc port_set_spread {port_sets} {
  set text {}
  dict for {name pins} $port_sets {
    set arrivals [port_set_arrivals $pins]
    lappend text [format "%s %d at %.1f to %.1f ps" $name [llength $pins] [lindex $arrivals 0] \
      [lindex $arrivals end]]
  }
  join $text ", "
}
set port_margin 10.0
set port_overshoot 3.0
set port_reach 20.0
set port_delays 0
set port_taken_back 0
set port_kept [dict create]
set port_groups {}
# Delay buffers from the slowest to the fastest, for groups of up to 4 registers, up to 12 and more
set port_ladders {
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
  {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}
estimate_parasitics -placement
puts "Port registers before the delays: [port_set_spread $port_sets]"
set port_targets [dict create]
dict for {name pins} $port_sets {
  dict set port_targets $name [lindex [port_set_arrivals $pins] end]
}
for {set round 0} {$round < 2} {incr round} {
  # Each early register's clock pin by its net, with the earliest target of the sets it lies in
  set early [dict create]
  dict for {name pins} $port_sets {
    set target [dict get $port_targets $name]
    foreach pin $pins {
      if {[get_property $pin arrival_max_rise] < $target - $port_margin} {
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $port_kept $iterm]} {
          continue
        }
        set limit $target
        if {[dict exists $early [$iterm getNet] $iterm]} {
          set limit [expr {min($limit, [lindex [dict get $early [$iterm getNet] $iterm] 0])}]
        }
        dict set early [$iterm getNet] $iterm [list $limit $pin]
      }
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  # Split each net's early registers into clusters of nearby ones, by their place from south to north
  set clusters {}
  dict for {net iterms} $early {
    set placed {}
    dict for {iterm limits} $iterms {
      lassign [$iterm getAvgXY] found ix iy
      lappend placed [list $iterm [expr {$ix / 1000.0}] [expr {$iy / 1000.0}]]
    }
    set cluster [dict create]
    set first {}
    foreach entry [lsort -real -index 2 $placed] {
      lassign $entry iterm x y
      if {$first ne "" && (abs($x - [lindex $first 0]) > $port_reach || $y - [lindex $first 1] > $port_reach)} {
        lappend clusters $net $cluster
        set cluster [dict create]
        set first {}
      }
      if {$first eq ""} {
        set first [list $x $y]
      }
      dict set cluster $iterm [dict get $iterms $iterm]
    }
    lappend clusters $net $cluster
  }

  set pending {}
  foreach {net iterms} $clusters {
    set count [dict size $iterms]
    set ladder [lindex $port_ladders [expr {$count <= 4 ? 0 : $count <= 12 ? 1 : 2}]]
    set x 0.0
    set y 0.0
    foreach iterm [dict keys $iterms] {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr {$x + $ix / 1000.0 / $count}]
      set y [expr {$y + $iy / 1000.0 / $count}]
    }
    set delayed_net [clock_buffer port_register_delay_$port_delays [lindex $ladder 0] $net $x $y]
    foreach iterm [dict keys $iterms] {
      $iterm disconnect
      $iterm connect $delayed_net
    }
    lappend pending [list $net $delayed_net $iterms $ladder 0]
    incr port_delays
  }

  # Time every delay buffer again after each change; one that clocks a register too late becomes
  # the next, faster master of its ladder, and is taken back after the last
  set port_groups [concat $port_groups $pending]
  set changed 1
  while {$changed} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set changed 0
    set kept {}
    foreach entry $port_groups {
      lassign $entry net delayed_net iterms ladder step
      set late ""
      dict for {iterm limits} $iterms {
        lassign $limits limit pin
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $limit + $port_overshoot} {
          set late [format "%s at %.1f ps, later than %.1f ps" [get_full_name $pin] $arrival \
            [expr {$limit + $port_overshoot}]]
        }
      }
      if {$late eq ""} {
        lappend kept $entry
        continue
      }
      set changed 1
      set inst [[$delayed_net getFirstOutput] getInst]
      puts "Port register delay [$inst getName] ([lindex $ladder $step], [dict size $iterms] registers)\
        clocks $late"
      incr step
      if {$step < [llength $ladder]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
        lappend kept [list $net $delayed_net $iterms $ladder $step]
        continue
      }
      foreach iterm [dict keys $iterms] {
        $iterm disconnect
        $iterm connect $net
        dict set port_kept $iterm 1
      }
      set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $delayed_net
      incr port_taken_back
    }
    set port_groups $kept
  }
  estimate_parasitics -placement
  puts "Port registers after delay round [expr {$round + 1}]: [port_set_spread $port_sets]"
}
puts "Delayed early port registers with [expr {$port_delays - $port_taken_back}] buffers,\
  $port_taken_back more taken back as too slow"

# Measure how late the slices' port registers are clocked against the top's registers that meet them,
# at the slow corner, middle against middle. The slice's port registers lie within the window of its
# timing view before its latest register, whose clock max_clock_tree_path gives.
lassign [slice_port_window] port_first port_last
proc slice_lateness {register_pins port_first port_last} {
  estimate_parasitics -placement
  set register_first 1e9
  set register_last 0.0
  foreach pin $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    set register_first [expr {min($register_first, $arrival)}]
    set register_last [expr {max($register_last, $arrival)}]
  }
  set slice_first 1e9
  set slice_last 0.0
  foreach entry $::slice_clock_pins {
    set pin [get_pins [lindex $entry 0]/core_clk]
    set latest [expr {[get_property $pin arrival_max_rise] + [slice_insertion [get_property $pin slew_max_rise]]}]
    set slice_first [expr {min($slice_first, $latest - $port_first)}]
    set slice_last [expr {max($slice_last, $latest - $port_last)}]
  }
  puts [format "Slice port registers at %.1f to %.1f ps, the top's %d registers beside them at %.1f to %.1f ps" \
    $slice_first $slice_last [llength $register_pins] $register_first $register_last]
  expr {($slice_first + $slice_last - $register_first - $register_last) / 2}
}

# The slices' port registers are aimed SLICE_CLOCK_LEAD ps ahead of the top's registers, since the
# router's extraction and the slice's timing view read their clock that much earlier than flat timing
# on sign-off's extraction does (specification, section Clocks and resets). Aim is the lateness less
# the lead: zero when the sides stand as aimed.
set lead $::env(SLICE_CLOCK_LEAD)
proc aim {lateness} {
  expr {$lateness + $::env(SLICE_CLOCK_LEAD)}
}

# Delay the earlier side, one buffer at a time, until the next buffer would overshoot.
# Buffers on the register side go between the port and the tree's root, those on the slice side
# ahead of the trunk's root.
set delay_master BUFx4_ASAP7_75t_L
set register_net $port_net
set lateness [slice_lateness $register_pins $port_first $port_last]
set step 20.0
for {set added 0} {abs([aim $lateness]) > $step / 2} {incr added} {
  if {$added == 16} {
    error [format "the slices are still %.1f ps late, against an aim of %.1f ps early, after 16 delay buffers" \
      $lateness $lead]
  }
  set root_input [[$block findInst slice_clock_root_buffer] findITerm A]
  if {[aim $lateness] > 0} {
    set loads {}
    foreach iterm [$register_net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $root_input} {
        lappend loads $iterm
      }
    }
    set register_net [clock_buffer register_clock_delay_$added $delay_master $register_net $port_x $port_y]
    set delayed_net $register_net
  } else {
    set loads [list $root_input]
    set delayed_net [clock_buffer slice_clock_delay_$added $delay_master [$root_input getNet] $port_x $port_y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed_net
  }
  set previous $lateness
  set lateness [slice_lateness $register_pins $port_first $port_last]
  set step [expr {max(abs($previous - $lateness), 1.0)}]
  set last_delay [[$delayed_net getFirstOutput] getInst]
}

# Trim the last delay buffer: a buffer moves the sides about 25 ps apart, so the one of these masters,
# of one footprint or smaller, that leaves the sides nearest each other is kept
if {$added > 0} {
  set best [list [expr {abs([aim $lateness])}] [[$last_delay getMaster] getName]]
  foreach master {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL} {
    $last_delay swapMaster [[ord::get_db] findMaster $master]
    set trimmed [slice_lateness $register_pins $port_first $port_last]
    if {abs([aim $trimmed]) < [lindex $best 0]} {
      set best [list [expr {abs([aim $trimmed])}] $master]
    }
  }
  $last_delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set lateness [slice_lateness $register_pins $port_first $port_last]
  puts [format "Trimmed %s to %s" [$last_delay getName] [lindex $best 1]]
}

# Keep the trunk and its delay buffers from repair and resizing
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
global_connect
detailed_placement
puts [format "Balanced with %d delay buffers: the slices' port registers are clocked %.1f ps after the top's,\
  aimed at %.1f ps before" $added $lateness $lead]

# Stitch the scan chains anew in the order of the tree's branches
set ::scan_order tree
source $::env(FLOW_HOOKS)/scan_stitch.tcl

# Time and repair with the port budgets of the built tree
source $::env(FLOW_HOOKS)/cts_repair.tcl
