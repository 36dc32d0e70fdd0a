# Clocks of the slices and of the top's registers beside them

source $::env(FLOW_HOOKS)/common.tcl

# Read the slice's insertion delay at a clock slew from the max_clock_tree_path table of its
# slow Liberty view
proc slice_insertion {slew} {
  set stream [open $::env(SLICE_SLOW_LIB)]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("core_clk"\)(.*?)\n    pin\(} $text -> clock_pin] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $clock_pin -> template values]} {
    error "no max_clock_tree_path on core_clk in $::env(SLICE_SLOW_LIB)"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "no table template $template in $::env(SLICE_SLOW_LIB)"
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Read how long before the slice's latest register its first and last port registers are clocked
proc slice_port_window {} {
  set stream [open $::env(SLICE_PORTS)]
  set text [read $stream]
  close $stream
  if {![regexp {port_first ([-0-9.]+)} $text -> first] || ![regexp {port_last ([-0-9.]+)} $text -> last]} {
    error "no port register window in $::env(SLICE_PORTS)"
  }
  list $first $last
}

# Find the top's flip-flops on paths to and from the slices' pins, which meet the slices' own
# port registers
proc slice_port_registers {slices} {
  set pins {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      set name [get_property $pin lib_pin_name]
      if {$name ne "core_clk" && ![string match scan_* $name] && ![string match slice_id* $name]} {
        lappend pins $pin
      }
    }
  }
  set register_pins {}
  foreach cell [dict keys [port_path_cells $pins 1]] {
    if {[string match SDFH* [get_property [get_cells $cell] ref_name]]} {
      lappend register_pins [get_pins $cell/CLK]
    }
  }
  return $register_pins
}
