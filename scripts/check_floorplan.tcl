# Floorplan and scan check of the placed slice

# Read the placed slice
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set microns 1000.0
set width [expr {[$die dx] / $microns}]
set height [expr {[$die dy] / $microns}]

# Print and count each item
set failures 0
proc item {passed name detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / $::microns}
}

# Read a flow setting from the settings files, where the last one that sets it wins
proc setting {name} {
  set found {}
  foreach file $::env(CHECK_CONFIG) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {[regexp -line "^export $name *= *(\\S+)" $text -> value]} {
      set found $value
    }
  }
  if {$found eq ""} {
    error "$name is not set in $::env(CHECK_CONFIG)"
  }
  return $found
}

# Find the macros by role
set roles {
  E0 fakeram7_64x28 *u_entry_0.u_macro
  E1 fakeram7_64x28 *u_entry_1.u_macro
  K0 fakeram_256x64 *u_key_0.u_macro
  K1 fakeram_256x64 *u_key_1.u_macro
  B0 fakeregfile_128x64 *u_bank_0.u_macro
  B1 fakeregfile_128x64 *u_bank_1.u_macro
  B2 fakeregfile_128x64 *u_bank_2.u_macro
  B3 fakeregfile_128x64 *u_bank_3.u_macro
  PM fakeram_256x64 *u_program_memory.*u_macro
}
set macros {}
foreach {role master pattern} $roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  item [expr {[llength $found] == 1}] "macro $role" "[llength $found] instance of $master matching $pattern"
  if {[llength $found] == 1} {
    dict set macros $role [lindex $found 0]
  }
}

# Check utilization (cells, taps and macros over the core) and aspect
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
item [expr {$utilization >= 45.0 && $utilization <= 55.0}] utilization \
  [format "%.1f%% of %.1f x %.1f um (45%% to 55%%)" $utilization [um [$core dx]] [um [$core dy]]]
set aspect [expr {$width / $height}]
item [expr {$aspect >= 1.4 && $aspect <= 1.6}] "aspect ratio" [format "%.2f to 1 (1.4 to 1.6)" $aspect]

# Check each macro's orientation and edge
set flush 0.05
dict for {role inst} $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  item [expr {$orientation in {R0 MX MY R180}}] "orientation $role" "$orientation, never turned by 90 degrees"
  set south [um [expr {[$box yMin] - [$core yMin]}]]
  set north [um [expr {[$core yMax] - [$box yMax]}]]
  item [expr {$south <= $flush || $north <= $flush}] "edge $role" \
    [format "%.3f um from the south edge, %.3f um from the north" $south $north]
}

# Tell a macro's pin edge, west in R0 and MX, east in MY and R180
proc pin_edge {inst} {
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return west
}

# Check facing macro edges.
# A pin edge needs 10 um, pinless ones must abut, stand 14 um apart or be blocked.
proc blocked {x0 y0 x1 y1} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
dict for {west_role west} $macros {
  dict for {east_role east} $macros {
    set a [$west getBBox]
    set b [$east getBBox]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    set gap [um [expr {[$b xMin] - [$a xMax]}]]
    if {$west eq $east || $high <= $low || $gap < 0} {
      continue
    }
    set between 0
    dict for {role other} $macros {
      set c [$other getBBox]
      if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMax] > $low && [$c yMin] < $high} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set pins [expr {[pin_edge $west] eq "east" || [pin_edge $east] eq "west"}]
    if {$pins} {
      item [expr {$gap >= 10.0}] "channel $west_role-$east_role" [format "%.2f um before a pin edge (10 um)" $gap]
    } else {
      item [expr {$gap == 0 || $gap >= 14.0 || [blocked [$a xMax] $low [$b xMin] $high]}] \
        "channel $west_role-$east_role" [format "%.2f um between pinless edges (0, 14 um or blocked)" $gap]
    }
  }
}
dict for {south_role south} $macros {
  dict for {north_role north} $macros {
    set a [$south getBBox]
    set b [$north getBBox]
    set low [expr {max([$a xMin], [$b xMin])}]
    set high [expr {min([$a xMax], [$b xMax])}]
    set gap [um [expr {[$b yMin] - [$a yMax]}]]
    if {$south eq $north || $high <= $low || $gap < 0} {
      continue
    }
    item [expr {$gap == 0 || $gap >= 14.0 || [blocked $low [$a yMax] $high [$b yMin]]}] \
      "channel $south_role-$north_role" [format "%.2f um between pinless edges (0, 14 um or blocked)" $gap]
  }
}

# Check that the program memory faces bank 2
if {[dict exists $macros PM] && [dict exists $macros B2]} {
  set program [dict get $macros PM]
  set bank [dict get $macros B2]
  set gap [um [expr {[[$bank getBBox] xMin] - [[$program getBBox] xMax]}]]
  item [expr {[pin_edge $program] eq "east" && [pin_edge $bank] eq "west" && $gap >= 10.0}] \
    "program memory faces bank 2" [format "pins %s and %s, %.2f um apart" [pin_edge $program] [pin_edge $bank] $gap]
}

# Keep revision B's east strip free of macros
set east_strip [expr {$::env(CHECK_REVISION) eq "b" ? 12.0 - [setting REVISION_STRIP] : 12.0}]
set east_most 0
dict for {role inst} $macros {
  set east_most [expr {max($east_most, [[$inst getBBox] xMax])}]
}
item [expr {[um [expr {[$core xMax] - $east_most}]] >= $east_strip}] "east strip" \
  [format "%.2f um free of macros (%.1f um)" [um [expr {[$core xMax] - $east_most}]] $east_strip]

# Check pin layers and sides, and the clock in the middle of the east edge
set entry_low 0
set entry_high $height
if {[dict exists $macros E0] && [dict exists $macros E1]} {
  set entry_low [um [[[dict get $macros E0] getBBox] yMax]]
  set entry_high [um [[[dict get $macros E1] getBBox] yMin]]
}
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  if {[$layer getName] ni {M4 M6}} {
    lappend wrong_layer "$name on [$layer getName]"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match hdr_* $name]} {
    set ok [expr {$x < 0.5 && $y > $entry_low && $y < $entry_high}]
  } else {
    set ok [expr {$x > $width - 0.5}]
  }
  if {!$ok} {
    lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
  }
  if {$name eq "core_clk"} {
    set clock_y $y
  }
}
item [expr {[llength $wrong_layer] == 0}] "pin layers" "[llength $wrong_layer] pins off M4 and M6 [lrange $wrong_layer 0 4]"
item [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] pins off their edge (hdr_* west between the entry memories, others east) [lrange $misplaced 0 4]"
item [expr {abs($clock_y - $height / 2) <= 2.0}] "clock pin" [format "core_clk at y %.2f, middle %.2f" $clock_y [expr {$height / 2}]]

# Check the flow's routing layers and the grid's top layer
set top_layer [setting MAX_ROUTING_LAYER]
item [expr {[setting MIN_ROUTING_LAYER] in {M1 M2} && $top_layer eq "M6"}] "routing layers" \
  "signals from [setting MIN_ROUTING_LAYER] to $top_layer (M1 to M6)"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > 6} {
        incr high_shapes
      }
    }
  }
}
item [expr {$high_shapes == 0}] "grid layers" "$high_shapes supply shapes above M6"

# Check scan flops and clock gates
set flops 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr flops
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match ICG* $master]} {
    incr gates
  }
}
item [expr {$flops == 0 && $scan_flops > 0}] "scan flops" "$scan_flops scan flops, $flops others"
item [expr {$gates > 0}] "clock gates" "$gates clock gates"

# Check the loop's wires.
# No read-data pin may lie farther than 100 um from a register that it reaches.
set reach 100.0
foreach role {PM B0 B1 B2 B3} {
  if {![dict exists $macros $role]} {
    continue
  }
  set inst [dict get $macros $role]
  set farthest 0.0
  set far_end ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x0 y0
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set end_iterm [sta::sta_to_db_pin $end]
      if {[lindex $end_iterm 0] eq "NULL" || [lindex $end_iterm 0] eq ""} {
        continue
      }
      lassign [[lindex $end_iterm 0] getAvgXY] found x1 y1
      set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      if {$distance > $farthest} {
        set farthest $distance
        set far_end [get_full_name $end]
      }
    }
  }
  item [expr {$farthest > 0 && $farthest <= $reach}] "loop reach $role" \
    [format "farthest register %.1f um from its read-data pin (%s; %.0f um)" $farthest $far_end $reach]
}

if {$failures > 0} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: all items passed"
