# Supply via landings on the entry memories

# Read the routed slice
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set shrink [expr {[info exists ::env(CHECK_SHRINK)] ? round($::env(CHECK_SHRINK) * $microns) : 0}]

# Collect the M4 supply pin rectangles of every entry memory, placed
set pins {}
set memories 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(CHECK_MEMORY)} {
    continue
  }
  incr memories
  set origin [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    error "[$inst getName] stands in $orientation"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        # Mirror the pin as the memory is placed
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$orientation in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orientation in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        set x [$origin xMin]
        set y [$origin yMin]
        lappend pins [list [expr {$x + $x1 + $shrink}] [expr {$y + $y1 + $shrink}] \
          [expr {$x + $x2 - $shrink}] [expr {$y + $y2 - $shrink}]]
      }
    }
  }
}

# Tell whether a rectangle lies inside one of the pins
proc inside_pin {x1 y1 x2 y2} {
  foreach pin $::pins {
    lassign $pin px1 py1 px2 py2
    if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
      return 1
    }
  }
  return 0
}

# Find every M4 shape of the supply nets that touches an entry memory's pin
set landings 0
set outside {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shapes {}
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
            lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M4"} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        set touches 0
        foreach pin $pins {
          lassign $pin px1 py1 px2 py2
          if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
            set touches 1
            break
          }
        }
        if {!$touches} {
          continue
        }
        incr landings
        if {![inside_pin $x1 $y1 $x2 $y2]} {
          lappend outside [format "%s (%.3f %.3f %.3f %.3f)" [$net getName] \
            [expr {$x1 / $microns}] [expr {$y1 / $microns}] [expr {$x2 / $microns}] [expr {$y2 / $microns}]]
        }
      }
    }
  }
}

# Report
puts "Landing check of $::env(CHECK_DEF): $memories memories of $::env(CHECK_MEMORY),\
  [llength $pins] M4 supply pin shapes, $landings M4 supply shapes on them"
if {$memories > 0 && $landings > 0 && [llength $outside] == 0} {
  puts "PASS landings: every M4 supply shape on an entry memory's pin lies inside that pin"
  puts "Landing check: PASS"
} else {
  puts "FAIL landings: [llength $outside] of $landings M4 supply shapes reach outside the pins,\
    such as [lrange $outside 0 3]"
  puts "Landing check: FAIL"
  exit 1
}
