# Flat timing across the hierarchy

package require json

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat: $mode mode, $corner corner"

# Read the cells, the SRAMs and both routed netlists, then link the top
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cls_top
set slices [lsort [lmap cell [get_cells -filter "ref_name == cls_slice" *] {get_full_name $cell}]]
puts "flat: [llength $slices] slices, [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics and each slice's under its instance path.
# FLAT_SKIP names a slice whose parasitics are left out, as a bad input that must fail.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  if {$slice eq $::env(FLAT_SKIP)} {
    puts "flat: bad input, no parasitics for $slice"
    continue
  }
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Read the top's constraints with the tree built, and the slice constraints' SRAM derate
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Print and count each item
set failures 0
proc item {passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Check that every driven net is annotated.
# Drivers without loads, such as unused adder and SRAM outputs, have no net to extract.
# A listed pin or port that cannot be found counts as missing, and so does a report without its summary.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listed 0
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  incr listed
  set name [string trim $line]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing "$name (not found)"
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $listed} {
  lappend missing "the annotation report lists $listed drivers and has no matching summary"
}
item [expr {[llength $missing] == 0}] [string trimright "parasitics: [llength $missing] driven nets without\
  extraction [join [lrange $missing 0 2] {, }]"]

# Find the flip-flops on paths across each slice's boundary, by their clock pins.
# Clock gates, whose enables some of these paths reach, have gating checks of their own.
proc register_clock {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return {}
  }
  get_pins -quiet "[get_full_name $cell]/CLK"
}
set skew_worst 0.0
set skew_text ""
foreach slice $slices {
  set top_clocks {}
  set slice_clocks {}
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "core_clk" || [string match scan_* $name] || [string match slice_id* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set outside [get_fanin -to $pin -startpoints_only -flat]
      set inside [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set outside [get_fanout -from $pin -endpoints_only -flat]
      set inside [get_fanin -to $pin -startpoints_only -flat]
    }
    foreach end $outside {
      set clock_pin [register_clock $end]
      if {$clock_pin ne "" && ![string match $slice/* [get_full_name $clock_pin]]} {
        dict set top_clocks [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
      }
    }
    foreach end $inside {
      set clock_pin [register_clock $end]
      if {$clock_pin ne "" && [string match $slice/* [get_full_name $clock_pin]]} {
        dict set slice_clocks [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  if {[dict size $top_clocks] == 0 || [dict size $slice_clocks] == 0} {
    item 0 "port registers of $slice: [dict size $top_clocks] at the top, [dict size $slice_clocks] inside"
    continue
  }
  set top_times [lsort -real -stride 2 -index 1 $top_clocks]
  set slice_times [lsort -real -stride 2 -index 1 $slice_clocks]
  lassign [lrange $top_times 0 1] top_first top_early
  lassign [lrange $top_times end-1 end] top_last top_late
  lassign [lrange $slice_times 0 1] slice_first slice_early
  lassign [lrange $slice_times end-1 end] slice_last slice_late
  set skew [expr {max($top_late - $slice_early, $slice_late - $top_early)}]
  set offset [expr {[tcl::mathop::+ {*}[dict values $slice_clocks]] / [dict size $slice_clocks] - \
    [tcl::mathop::+ {*}[dict values $top_clocks]] / [dict size $top_clocks]}]
  set clock_pin -1e9
  foreach load [get_pins -quiet -of_objects [get_nets $slice/core_clk] -filter "direction == input"] {
    set clock_pin [expr {max($clock_pin, [get_property $load arrival_max_rise])}]
  }
  puts [format "flat: %s, %d top and %d slice port registers, skew %.1f ps, slice mean %+.1f ps from the top's,\
    clock inside the pin at %.1f ps" $slice [dict size $top_clocks] [dict size $slice_clocks] $skew $offset $clock_pin]
  if {$skew > $skew_worst} {
    set skew_worst $skew
    set skew_text [format "%s, top %.1f (%s) to %.1f ps (%s), slice %.1f to %.1f ps" $slice $top_early \
      $top_first $top_late $top_last $slice_early $slice_late]
  }
}
item [expr {$skew_worst <= $::env(FLAT_SKEW_PS)}] [format \
  "port register skew between the levels: %.1f ps (at most %s ps), %s" $skew_worst $::env(FLAT_SKEW_PS) $skew_text]

# Read a level's sign-off slack of this mode and corner, in ps
proc signoff_slack {report kind} {
  set stream [open $report]
  set figures [dict get [json::json2dict [read $stream]] figures]
  close $stream
  set key "${kind}_slack_${::mode}_${::corner}_ns"
  if {![dict exists $figures $key]} {
    error "$report has no figure $key"
  }
  expr {[dict get $figures $key] * 1000.0}
}

# Compare the worst slacks with both levels' sign-off
foreach kind {setup hold} limit {max min} {
  set flat [worst_slack -$limit]
  set top [signoff_slack $::env(FLAT_TOP_REPORT) $kind]
  set slice [signoff_slack $::env(FLAT_SLICE_REPORT) $kind]
  set path [lindex [find_timing_paths -path_delay $limit -group_path_count 1 -sort_by_slack] 0]
  item [expr {$flat >= 0}] [format "%s %s %s: flat %+.1f ps, sign-off top %+.1f ps, slice %+.1f ps, worst %s to %s" \
    $kind $mode $corner $flat $top $slice [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts [format "flat: %s %s %s TNS %.1f ps" $kind $mode $corner [total_negative_slack -$limit]]
}

if {$failures > 0} {
  puts "Flat timing $mode $corner: FAIL, $failures items failed"
  exit 1
}
puts "Flat timing $mode $corner: PASS"
