# Hold buffer classes

# Read the routed level at the fast and the slow corner
define_corners fast slow
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# Read the constraints with the tree counted, so that port budgets start at its mean arrival
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set level $::env(CHECK_LEVEL)
puts "hold classes: $level, revision $::env(CHECK_REVISION), from $::env(CHECK_DEF)"

# Find the hold buffers
proc is_hold {cell} {
  regexp {^hold[0-9]+$} [get_full_name $cell]
}
set buffers {}
foreach cell [get_cells hold*] {
  if {[is_hold $cell]} {
    lappend buffers [get_full_name $cell]
  }
}
puts "hold classes: [llength $buffers] hold buffers"

# Follow a driver's net to its loads, through hold buffers, or through every buffer and
# inverter where no timed path shows the ends
proc loads {driver through_all} {
  set net [get_nets -of_objects $driver]
  set found [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[is_hold $cell] || ($through_all && [buffer_like $cell])} {
      lappend found {*}[loads [get_pins -of_objects $cell -filter "direction == output"] $through_all]
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc buffer_like {cell} {
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Walk back from a buffer through buffers and inverters to the port or cell that drives it
proc source_of {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$port ne ""} {
    return $port
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[buffer_like $cell]} {
    return [source_of $cell]
  }
  return $driver
}

# Describe a start or end by its port or pin, its cell and its clocks. A pin of a combinational
# cell ends no path and is marked as logic.
proc tags {object} {
  if {[sta::object_type $object] eq "Port" || [get_property $object is_port]} {
    return [list port [get_full_name $object]]
  }
  set cell [get_cells -of_objects $object]
  set pin [get_property $object lib_pin_name]
  set tags [list cell [get_full_name $cell]]
  if {[get_property $cell ref_name] eq "cls_slice"} {
    lappend tags slice $pin
  } elseif {[get_property $cell is_memory]} {
    lappend tags memory $pin
  } elseif {![get_property $cell is_sequential]} {
    return [list logic [get_full_name $object]]
  } elseif {$pin in {SI SE}} {
    lappend tags scan $pin
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    foreach clock [get_property $clock_pin clocks] {
      lappend tags clock [get_full_name $clock]
    }
  }
  return $tags
}

# Pick the first class whose rule a start or end meets
# Other holds what meets no rule: paths between registers of the level, and at the top also the
# result and reset ports.
proc classify {ends} {
  set names {}
  set cells {}
  set kinds {}
  foreach tags $ends {
    foreach {kind value} $tags {
      lappend kinds $kind
      switch $kind {
        port - slice {lappend names $value}
        cell {lappend cells $value}
        clock {if {$value eq "pclk"} {lappend kinds pclk}}
      }
    }
  }
  if {"scan" in $kinds || [lsearch -regexp $names {^scan_}] >= 0} {
    return scan
  }
  if {[lsearch -regexp $names {^hdr_}] >= 0} {
    return header
  }
  if {"slice" in $kinds || ($::level eq "slice" && "port" in $kinds)} {
    return boundary
  }
  if {"memory" in $kinds} {
    return memory
  }
  if {"pclk" in $kinds || [lsearch -regexp $names {^apb_}] >= 0 || [lsearch -regexp $cells {_sync\.}] >= 0} {
    return crossing
  }
  if {[lsearch -regexp $cells {^u_(action_counters|timestamp)\.}] >= 0} {
    return counter
  }
  return other
}

# Measure a hold path in ps: skew, requirement, the delay of its hold buffers, and the slack it
# would have without them. The estimate keeps the wires and the driver's load as routed.
# Skew is the capture clock's arrival with its reconvergence credit less the launch clock's. A
# register's launch follows from the check's own skew figure, and a port's is its arrival.
proc measure {path} {
  set points [$path points]
  set capture [expr {[$path target_clk_arrival] + [$path check_crpr]}]
  if {[get_property [$path startpoint] is_port]} {
    set launch [[lindex $points 0] arrival]
  } else {
    set launch [expr {[$path clk_skew] + [$path required] - [$path margin]}]
  }
  set added 0.0
  set previous ""
  foreach point $points {
    if {$previous ne "" && [regexp {^hold[0-9]+/Y$} [get_full_name [$point pin]]]} {
      set added [expr {$added + [$point arrival] - [$previous arrival]}]
    }
    set previous $point
  }
  set values [list [expr {$capture - $launch}] [expr {[$path required] - $capture}] $added \
    [expr {[$path slack] - $added}]]
  lmap value $values {expr {$value * 1e12}}
}

# Classify each buffer by the worst hold path through it at the fast corner, or by its loads
# and source where no path through it is timed (scan_en, held at 0 in functional mode)
set titles {header "header inputs" boundary "slice boundary" counter "counters" crossing "APB and crossings"
  scan "scan" memory "memories" other "other"}
set classes {}
set untimed {}
set measured {}
foreach class [dict keys $titles] {
  dict set classes $class {}
  dict set untimed $class 0
  dict set measured $class {}
}
set unparsed {}
foreach buffer $buffers {
  set output [get_pins $buffer/Y]
  set path [find_timing_paths -through $output -path_delay min -corner fast]
  set slow [find_timing_paths -through $output -path_delay min -corner slow]
  if {$path ne "" && $slow ne ""} {
    set ends [lmap load [loads $output 0] {tags $load}]
    lappend ends [tags [$path startpoint]] [tags [$path endpoint]]
    set ends [lsearch -all -inline -not -index 0 $ends logic]
  } elseif {$path eq "" && $slow eq ""} {
    set ends [lmap load [loads $output 1] {tags $load}]
    lappend ends [tags [source_of [get_cells $buffer]]]
  } else {
    set ends {}
  }
  if {[lsearch -index 0 $ends logic] >= 0 || [llength $ends] < 2} {
    lappend unparsed $buffer
    continue
  }
  set class [classify $ends]
  dict lappend classes $class $buffer
  if {$path eq ""} {
    dict incr untimed $class
    continue
  }

  # Keep each path once
  set key "[get_full_name [$path startpoint]] [get_full_name [$path endpoint]]"
  if {![dict exists $measured $class $key]} {
    dict set measured $class $key [list {*}[measure $path] [lindex [measure $slow] 3]]
  }
}

# Take the median and the worst of one figure of a class's paths: the largest, or the smallest
# for a slack
proc spread {paths index {order -increasing}} {
  set values [lsort -real $order [lmap figures [dict values $paths] {lindex $figures $index}]]
  set count [llength $values]
  if {$count == 0} {
    return {- -}
  }
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $values $middle] : ([lindex $values $middle-1] + [lindex $values $middle]) / 2}]
  list [format %.1f $median] [format %.1f [lindex $values end]]
}

# Count the paths that would miss hold without their buffers
proc misses {paths index} {
  llength [lmap figures [dict values $paths] {expr {[lindex $figures $index] < 0 ? 1 : [continue]}}]
}

# Write the table
set out [open $::env(CHECK_REPORT) w]
puts $out "Hold buffers of cls_$level, revision $::env(CHECK_REVISION): [llength $buffers] routed"
puts $out "Read from $::env(CHECK_DEF) with [file tail $::env(CHECK_SDC)] and clocks propagated."
puts $out "Figures in ps at the fast corner over the hold paths through each class's buffers, each path once."
puts $out "Skew is capture less launch clock arrival, the requirement the library hold and uncertainty,"
puts $out "the added delay that of the hold buffers on the path, and the bare slack the slack less that delay."
puts $out "A miss is a path with a negative bare slack at the fast (FF) or slow (SS) corner. Untimed buffers"
puts $out "are classed by their loads and source."
if {$level eq "top"} {
  puts $out "At a slice's pins the clock arrival is that of its core_clk pin, so the slice view's own"
  puts $out "insertion delay lies in the requirement at its inputs and in the path from its outputs."
}
puts $out ""
set format "%-18s %7s %7s %5s %13s %13s %13s %13s %7s %7s"
puts $out [format $format class buffers untimed paths "skew med/max" "req med/max" "added med/max" \
  "bare med/min" "miss FF" "miss SS"]
set total 0
foreach {class title} $titles {
  set count [llength [dict get $classes $class]]
  set paths [dict get $measured $class]
  incr total $count
  puts $out [format $format $title $count [dict get $untimed $class] [dict size $paths] \
    [join [spread $paths 0] /] [join [spread $paths 1] /] [join [spread $paths 2] /] \
    [join [spread $paths 3 -decreasing] /] [misses $paths 3] [misses $paths 4]]
}
puts $out [format $format total $total [tcl::mathop::+ 0 {*}[dict values $untimed]] \
  [tcl::mathop::+ 0 {*}[lmap paths [dict values $measured] {dict size $paths}]] "" "" "" "" "" ""]
close $out

# Fail on a buffer that fits no class
foreach buffer $unparsed {
  puts "FAIL $buffer: no start or end found"
}
puts "hold classes: report in $::env(CHECK_REPORT)"
if {[llength $unparsed] > 0 || $total != [llength $buffers]} {
  puts "Hold classes: FAIL, [llength $unparsed] of [llength $buffers] buffers unclassified"
  exit 1
}
puts "Hold classes: PASS, $total buffers in [dict size $titles] classes"
