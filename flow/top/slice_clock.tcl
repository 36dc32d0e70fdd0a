# Clocks of the slices and of the top's registers beside them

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

# Find the top's flip-flops on paths to and from the slices' pins, which meet the slices' own
# port registers
proc slice_port_registers {slices} {
  set register_pins {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "core_clk" || [string match scan_* $name] || [string match slice_id* $name]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only -flat]
      } else {
        set ends [get_fanout -from $pin -endpoints_only -flat]
      }
      foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
          dict set register_pins [get_full_name $cell]/CLK 1
        }
      }
    }
  }
  get_pins [dict keys $register_pins]
}
