# Scan chain stitching

# After global placement the chains are stitched by location (::scan_order location, the default).
# Once the clock tree stands, the clock tree scripts set ::scan_order to tree and source this file
# again: the same bands are stitched anew, each in the order of the tree's branches, so that
# neighbours in a chain share a clock gate and a leaf buffer and need no hold buffer between them.

set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists ::scan_order]} {
  set ::scan_order location
}

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep to trace"
}

# Return the centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Put a buffer between a port and the chain, placed at the port's pin
proc port_buffer {port name input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set box [[lindex [$port getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$box xMin], [$die xMin] + 2000), [$die xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$die yMin] + 2000), [$die yMax] - 2000)}]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tell whether a name matches any of a list of patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Name a flop's branch of the clock tree: the clock gate or port above its leaf, and the leaf net
proc branch_of {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [$net getName] [$leaf getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    if {![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return [list [[$driver getInst] getName] [$leaf getName]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Order a band by the tree: its branches (flops of one gate and leaf) are split into an outward and
# a return half by their centres across the band, each half runs its gates and then their leaves
# in order along the band, and each branch's flops follow one another by nearest neighbour
proc tree_order {members across along} {
  set branches [dict create]
  foreach entry $members {
    dict lappend branches [branch_of [lindex $entry 0]] $entry
  }
  set listed {}
  dict for {branch entries} $branches {
    set sum_across 0.0
    set sum_along 0.0
    foreach entry $entries {
      set sum_across [expr {$sum_across + [lindex $entry $across]}]
      set sum_along [expr {$sum_along + [lindex $entry $along]}]
    }
    set count [llength $entries]
    lappend listed [list $branch [expr {$sum_across / $count}] [expr {$sum_along / $count}] $entries]
  }
  set listed [lsort -real -index 1 $listed]
  set half [expr {[llength $members] / 2}]
  set outward {}
  set inward {}
  set counted 0
  foreach item $listed {
    if {$counted < $half} {
      lappend outward $item
    } else {
      lappend inward $item
    }
    incr counted [llength [lindex $item 3]]
  }
  set order {}
  foreach part [list $outward $inward] direction {-decreasing -increasing} {
    # A gate's place along the band is the mean of its branches' centres in this half
    set gate_sum [dict create]
    set gate_count [dict create]
    foreach item $part {
      set gate [lindex $item 0 0]
      if {![dict exists $gate_sum $gate]} {
        dict set gate_sum $gate 0.0
      }
      dict set gate_sum $gate [expr {[dict get $gate_sum $gate] + [lindex $item 2]}]
      dict incr gate_count $gate
    }
    set keyed {}
    foreach item $part {
      set gate [lindex $item 0 0]
      lappend keyed [list [expr {[dict get $gate_sum $gate] / [dict get $gate_count $gate]}] [lindex $item 2] \
        [lindex $item 3]]
    }
    set keyed [lsort $direction -real -index 1 $keyed]
    set keyed [lsort $direction -real -index 0 $keyed]
    foreach item $keyed {
      set left [lindex $item 2]
      while {[llength $left] > 0} {
        set next 0
        if {[llength $order] > 0} {
          lassign [lrange [lindex $order end] 1 2] x y
          set best 1e12
          set index 0
          foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best} {
              set best $distance
              set next $index
            }
            incr index
          }
        } else {
          set left [lsort $direction -real -index $along $left]
        }
        lappend order [lindex $left $next]
        set left [lreplace $left $next $next]
      }
    }
  }
  return $order
}

# Count the loads of a net: input pins and output ports
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Take the chains apart before stitching them anew: free every scan input and scan output
# buffer's input, and remove the buffers that repair put on the links and that now drive nothing
proc unstitch {chains} {
  set block [ord::get_db_block]
  set freed {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        lappend freed [$scan_input getNet]
        $scan_input disconnect
      }
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "chain $chain has no scan output buffer to stitch anew"
    }
    lappend freed [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  }
  set removed 0
  while {[llength $freed] > 0} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[net_loads $net] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![string match scan_*_buffer_* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend freed $input
      incr removed
    } elseif {[string match SDFH* $master] && [string match *_scan_qn [$net getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "Took the chains apart, removing $removed buffers on their links"
}

# Flops that must not end a chain, such as a synchronizer's first stage
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

# Group the scan flops by clock
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] ($master) is no rising-edge scan flop"
  }
  if {[string match SDFH* $master]} {
    dict lappend groups [clock_source [$inst findITerm CLK]] $inst
  }
}

# Check the chain counts against the clocks
set chains_per_clock $::env(SCAN_CHAINS)
dict for {clock flops} $groups {
  if {![dict exists $chains_per_clock $clock]} {
    error "[llength $flops] scan flops on $clock, which has no chains"
  }
}

# List each chain's flops in shift order for the shift simulation
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $listing "# chain position flop (scan_in\[chain\] feeds position 0, the last drives scan_out\[chain\])"

# Cut each clock's flops into bands that run away from the scan ports' edge, one chain a band.
# With the ports on the east edge, the bands are stacked by height, and a chain runs west through
# the lower half of its band and back east through the upper half, so that both ends lie near the
# ports. With the ports on the north edge, the bands stand side by side, and a chain runs south
# through the west half and back north through the east half.
set port_edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "east"}]
switch $port_edge {
  east {lassign {2 1} across along}
  north {lassign {1 2} across along}
  default {error "scan ports on the $port_edge edge are not supported"}
}
if {$::scan_order eq "tree"} {
  set total 0
  dict for {clock count} $chains_per_clock {
    incr total $count
  }
  unstitch $total
}
set chain 0
set total_wire 0.0
dict for {clock count} $chains_per_clock {
  if {![dict exists $groups $clock]} {
    error "no scan flops on $clock"
  }
  set flops {}
  foreach inst [dict get $groups $clock] {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -real -index $across $flops]
  set size [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last [expr {($band + 1) * $size / $count - 1}]
    set members [lrange $flops $first $last]
    if {$::scan_order eq "tree"} {
      set order [tree_order $members $across $along]
    } else {
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [lsort -real -decreasing -index $along [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -real -index $along [lrange $members $half end]]]
    }

    # Keep a synchronizer's first stage off the end of a chain, where the crossing check fails it
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [matches_any [[lindex $order $tail 0] getName] $not_last]} {
      incr tail -1
    }
    if {$tail < [llength $order] - 1} {
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
      puts "Chain $chain ends on [[lindex $order end 0] getName], not on a synchronizer stage"
    }

    # Link the scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "chain $chain has no scan_in or scan_out port"
    }
    if {$::scan_order eq "tree"} {
      set previous [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    } else {
      set in_net [$scan_in getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
      }
      set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
      port_buffer $scan_in "scan_in_buffer_$chain" $in_net $previous
    }

    # Link each flop's inverted output to the next scan input
    set wire 0.0
    set last_xy {}
    set position 0
    foreach entry $order {
      lassign $entry inst x y
      puts $listing "$chain $position [$inst getName]"
      incr position
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      if {[llength $last_xy] == 2} {
        set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
      }
      set last_xy [list $x $y]
    }

    # Replace the scan output's tie with a buffer from the last flop
    if {$::scan_order eq "tree"} {
      [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $previous
    } else {
      set out_net [$scan_out getNet]
      foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIELO* [[$inst getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [$inst getName], not a tie"
        }
        odb::dbInst_destroy $inst
      }
      port_buffer $scan_out "scan_out_buffer_$chain" $previous $out_net
    }

    set branches 0
    if {$::scan_order eq "tree"} {
      set last_branch {}
      foreach entry $order {
        set branch [branch_of [lindex $entry 0]]
        if {$branch ne $last_branch} {
          incr branches
        }
        set last_branch $branch
      }
      set branches [format ", %d runs on one branch" $branches]
    } else {
      set branches ""
    }
    puts [format "Chain %d on %s: %d flops, %.0f um between flops%s" $chain $clock [llength $order] $wire $branches]
    set total_wire [expr {$total_wire + $wire}]
    incr chain
  }
}
close $listing

# Check that every scan input feeds a chain, its own or a hardened block's
set idle {}
foreach port [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$port getName]] &&
      ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    lappend idle [$port getName]
  }
}
if {[llength $idle] > 0} {
  error "scan inputs without a chain: $idle"
}
puts [format "Stitched %d chains by %s, %.0f um between flops in all" $chain $::scan_order $total_wire]
