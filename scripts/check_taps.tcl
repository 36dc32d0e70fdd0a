# Well tap check of a placed or routed level

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set reach $::env(CHECK_TAP_REACH)
set tap_master $::env(CHECK_TAP_CELL)

# Collect the row segments.
# Rows are cut at every macro, so each segment is a well of its own and needs its own tap.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getName]]
}
set segments [lsort -index 0 -integer [lsort -index 1 -integer $segments]]
foreach segment $segments {
  lassign $segment y low high name
  lappend rows_at($y) $segment
}

# Find the segment that holds a cell
proc segment_of {inst} {
  lassign [$inst getLocation] x y
  if {![info exists ::rows_at($y)]} {
    return ""
  }
  foreach segment $::rows_at($y) {
    lassign $segment row_y low high name
    if {$x >= $low && $x < $high} {
      return $name
    }
  }
  return ""
}

# Sort the cells into segments, taps apart
set off_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set name [segment_of $inst]
  if {$name eq ""} {
    lappend off_row [$inst getName]
    continue
  }
  set box [$inst getBBox]
  if {[string match $tap_master [$master getName]]} {
    lappend taps($name) [list [$box xMin] [$box xMax]]
  } else {
    lappend cells($name) [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

# Measure each cell's distance to the nearest tap of its own segment
set untapped {}
set farthest 0.0
set farthest_cell ""
set counted 0
foreach name [array names cells] {
  if {![info exists taps($name)]} {
    lappend untapped $name
    continue
  }
  foreach cell $cells($name) {
    lassign $cell low high cell_name
    set nearest ""
    foreach tap $taps($name) {
      lassign $tap tap_low tap_high
      set distance [expr {max(0, max($tap_low - $high, $low - $tap_high)) / $microns}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $cell_name
    }
    incr counted
  }
}

# Report
set failures 0
puts "Tap check of $::env(CHECK_DEF): [llength $segments] row segments, [array size cells] holding cells,\
  $counted cells"
if {[llength $off_row] == 0} {
  puts "PASS cells on rows: every cell stands on a row segment"
} else {
  puts "FAIL cells on rows: [llength $off_row] cells on no row segment, such as [lrange $off_row 0 4]"
  incr failures
}
if {[llength $untapped] == 0} {
  puts "PASS tapped segments: every segment that holds a cell holds a $tap_master"
} else {
  puts "FAIL tapped segments: [llength $untapped] segments hold cells and no tap, such as [lrange [lsort $untapped] 0 4]"
  incr failures
}
if {$counted > 0 && $farthest <= $reach} {
  puts [format "PASS tap reach: farthest cell %.3f um from a tap of its segment (%s, limit %.1f um)" \
    $farthest $farthest_cell $reach]
} else {
  puts [format "FAIL tap reach: farthest cell %.3f um from a tap of its segment (%s, limit %.1f um, %d cells)" \
    $farthest $farthest_cell $reach $counted]
  incr failures
}
if {$failures > 0} {
  puts "Tap check: FAIL ($failures items)"
  exit 1
}
puts "Tap check: PASS"
