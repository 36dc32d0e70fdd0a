# Clock skew and insertion check

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the routed level at one corner
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set clock_name $::env(CHECK_CLOCK)
set corner $::env(CHECK_CORNER)
puts "clocks: $clock_name at the $corner corner"

# Print and count each item
set failures 0
proc item {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Find the registers on port paths, by their clock pins
set port_registers {}
set blocks {}
set strays {}
dict for {inst terminals} [port_path_cells [data_ports [list $clock_name]]] {
  set cell [get_cells $inst]
  if {[get_property $cell ref_name] in $::env(CHECK_BLOCKS)} {
    dict set blocks $inst 1
    continue
  }
  set clock_pin [get_pins -quiet "$inst/CLK"]
  if {$clock_pin eq ""} {
    lappend strays "[lindex $terminals 0] to $inst"
    continue
  }
  if {$clock_name in [get_full_name [get_property $clock_pin clocks]]} {
    dict set port_registers $inst $clock_pin
  }
}
item [expr {[llength $strays] == 0}] \
  [string trimright "port paths end at flip-flops: [dict size $port_registers] registers,\
  [llength $strays] other ends [join [lrange $strays 0 3] {, }]"]
if {[dict size $blocks] > 0} {
  puts "clocks: port paths end at [dict size $blocks] hardened blocks, which flat timing covers"
}

# Bad input: move one port register's clock pin onto the clock port's own net
if {$::env(CHECK_BREAK) ne ""} {
  set inst [lindex [dict keys $port_registers] 0]
  set iterm [sta::sta_to_db_pin [dict get $port_registers $inst]]
  $iterm disconnect
  $iterm connect [[[ord::get_db_block] findBTerm $clock_name] getNet]
  puts "clocks: bad input, $inst/CLK moved to the net of port $clock_name"
}

# Check that a tree drives the registers, not the port
set direct 0
set loads 0
foreach iterm [[[[ord::get_db_block] findBTerm $clock_name] getNet] getITerms] {
  incr loads
  if {[string equal -nocase [[$iterm getMTerm] getName] clk]} {
    incr direct
  }
}
item [expr {$direct == 0 && $loads > 0}] "clock tree: $loads loads on the port's net, $direct of them clock pins"

# Measure each register's latest and earliest rising clock arrival
proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
  list [lsort -real -index 0 $late] [lsort -real -index 0 $early]
}

lassign [arrivals [dict values $port_registers]] late early
set count [llength $late]
if {$count == 0} {
  item 0 "registers on port paths: none found"
  puts "Clock check: FAIL"
  exit 1
}
set earliest [lindex $late 0]
set latest [lindex $late end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set early_skew [expr {[lindex $early end 0] - [lindex $early 0 0]}]
set total 0.0
foreach entry $late {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / $count}]

# Compare with the targets
set skew_target $::env(CHECK_SKEW_PS)
item [expr {$skew <= $skew_target}] [format \
  "port register skew: %.1f ps over %d registers (%.0f ps), %.1f ps by earliest arrival, from %s (%.1f) to %s (%.1f)" \
  $skew $count $skew_target $early_skew [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
if {$::env(CHECK_INSERTION_MAX_PS) ne ""} {
  set insertion_limit $::env(CHECK_INSERTION_MAX_PS)
  item [expr {$mean <= $insertion_limit}] [format \
    "insertion delay: %.1f ps mean at port registers, from %.1f to %.1f ps (at most %.0f ps)" \
    $mean [lindex $earliest 0] [lindex $latest 0] $insertion_limit]
} else {
  puts [format "clocks: insertion delay %.1f ps mean at port registers, not judged here" $mean]
}

# Report the spread over all registers for reference
set all_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property [get_cells -of_objects $pin] is_hierarchical] == 0} {
    lappend all_pins $pin
  }
}
lassign [arrivals $all_pins] all_late all_early
puts [format "clocks: all %d clock pins from %.1f to %.1f ps" [llength $all_late] \
  [lindex $all_late 0 0] [lindex $all_late end 0]]

if {$failures > 0} {
  puts "Clock check: FAIL, $failures items failed"
  exit 1
}
puts "Clock check: PASS"
