# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -real -decreasing -index $along [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -real -index $along [lrange $members $half end]]]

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
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    port_buffer $scan_in "scan_in_buffer_$chain" $in_net $previous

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
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIELO* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$inst getName], not a tie"
      }
      odb::dbInst_destroy $inst
    }
    port_buffer $scan_out "scan_out_buffer_$chain" $previous $out_net

    puts [format "Chain %d on %s: %d flops, %.0f um between flops" $chain $clock [llength $order] $wire]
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
puts [format "Stitched %d chains, %.0f um between flops in all" $chain $total_wire]
