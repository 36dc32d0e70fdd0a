# Placed timing by path class

source [file join [file dirname [info script]] common.tcl]
read_placed $::env(REPORT_LIBS) $::env(REPORT_DB) $::env(REPORT_SDC)

# Sort the cells into macros and registers
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro_cells [get_cells $macros]
set registers {}
foreach cell [all_registers -cells] {
  if {[get_full_name $cell] ni $macros} {
    lappend registers $cell
  }
}
set register_clocks [get_pins -of_objects $registers -filter "is_clock == 1"]
set register_data [get_pins -of_objects $registers -filter "direction == input && is_clock == 0"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]

# Find a pin or port in microns
proc pin_xy {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm ne "NULL" && $iterm ne ""} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set box [[lindex [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# Count a path's cells and wire.
# Wire is the Manhattan distance from each driver to the next load on the path.
proc path_shape {path_end} {
  set depth 0
  set wire 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $previous direction] ne "input"} {
      lassign [pin_xy $previous] x0 y0
      lassign [pin_xy $pin] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      incr depth
    }
    set previous $pin
  }
  list $depth $wire
}

set report [open $::env(REPORT) w]
proc out {line} {
  puts $line
  puts $::report $line
}

# Report the worst paths of one class
proc report_class {name count args} {
  set ends [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args] 0 [expr {$count - 1}]]
  if {[llength $ends] == 0} {
    out [format "%-28s %9s" $name "no path"]
    return
  }
  foreach path_end $ends {
    lassign [path_shape $path_end] depth wire
    out [format "%-28s %9.1f %6d %8.1f  %s -> %s" $name [get_property $path_end slack] $depth $wire \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

out "Setup timing at placement, slow corner, placement parasitics ($::env(REPORT_LEVEL))"
out [format "WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps (ideal clocks)" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min]]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  out [format "  path group %s: worst slack %.1f ps, %s -> %s" [$path_end path_group_name] \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Report the worst path not from scan_en.
# The flow's constraints time scan_en at the full core clock against both clocks, unlike the
# functional and shift modes.
set other_starts $register_clocks
foreach port [all_inputs] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend other_starts $port
  }
}
if {[llength $macros] > 0} {
  lappend other_starts {*}$macro_cells
}
set worst [lindex [find_timing_paths -path_delay max -from $other_starts -group_path_count 1 -sort_by_slack] 0]
out [format "Without scan_en: worst slack %.1f ps, %s -> %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
out ""
out [format "%-28s %9s %6s %8s  %s" class "slack ps" depth "wire um" "startpoint -> endpoint"]
report_class "input to register" 3 -from [all_inputs] -to $register_data
report_class "register to register" 5 -from $register_clocks -to $register_data
report_class "register to output" 3 -from $register_clocks -to [all_outputs]
if {[llength $macros] > 0} {
  report_class "macro to register" 3 -from $macro_cells -to $register_data
  report_class "register to macro" 3 -from $register_clocks -to $macro_inputs
  report_class "macro to macro" 3 -from $macro_cells -to $macro_inputs
}

# Report the slice's instruction loop
if {$::env(REPORT_LEVEL) eq "slice"} {
  set program [get_cells -filter "ref_name == fakeram_256x64" *u_program_memory*u_macro]
  set banks [get_cells -filter "ref_name == fakeregfile_128x64" *u_bank_*u_macro]
  set read_address [get_pins -of_objects $banks -filter "direction == input && (lib_pin_name =~ raddr_in* || lib_pin_name == ren_in)"]
  out ""
  report_class "loop: program to bank" 3 -from $program -to $read_address
  report_class "loop: program to register" 3 -from $program -to $register_data
  report_class "loop: register to bank" 3 -from $register_clocks -to $read_address
  report_class "loop: bank to register" 3 -from $banks -to $register_data
}
close $report
