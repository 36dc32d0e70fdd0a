# Shared procedures of the layout scripts

# Core grid straps: layer {width spacing pitch offset} in microns
set ::core_straps {M5 {0.12 0.072 5.4 0.3} M6 {0.288 0.096 5.4 0.513}}

# Tell whether a pin at a position along its edge lies within 0.2 um of a core strap on its layer.
# The router finds no way into a pin there (DRT-0073). Each pair of straps is centred on its offset
# and one pitch of spacing and width further on.
proc near_strap {layer position} {
  if {![dict exists $::core_straps $layer]} {
    return 0
  }
  lassign [dict get $::core_straps $layer] width spacing pitch offset
  set clearance 0.2
  set start [expr {$offset - $width / 2 - $clearance}]
  set phase [expr {fmod($position - $start + $pitch, $pitch)}]
  expr {$phase < 2 * $width + $spacing + 2 * $clearance}
}

# Snap a position to the nearest track of a layer
proc on_track {layer position} {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  lassign [dict get $tracks $layer] offset pitch
  expr {$offset + round(($position - $offset) / $pitch) * $pitch}
}

# Return the die size in microns
proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]
}

# Load a placed database with one corner's libraries, constraints and placement parasitics
proc read_placed {libs db sdc} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $db
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# List the bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place a row or column of pins along an edge, alternating two layers, each pin on its layer's track.
# A pin that would lie beside a strap of its layer takes the other layer.
proc place_pin_line {pins layers edge start step} {
  lassign [die_size] width height
  set position $start
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set on_track [on_track $layer $position]
    if {[near_strap $layer $on_track]} {
      set layer [lindex $layers [expr {($index + 1) % 2}]]
      set on_track [on_track $layer $position]
      if {[near_strap $layer $on_track]} {
        error "pin $pin at $position um lies beside a strap on both [join $layers { and }]"
      }
    }
    switch $edge {
      west {set location [list 0 $on_track]}
      east {set location [list $width $on_track]}
      south {set location [list $on_track 0]}
      north {set location [list $on_track $height]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# Fail if any port is left without a pin
proc require_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins left unplaced: $missing"
  }
}

# Define the supply nets, M1 and M2 rails and M5 and M6 straps of the standard cells
proc define_core_grid {pin_layer} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach layer {M5 M6} {
    lassign [dict get $::core_straps $layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

# Find the cells at the far ends of paths through ports or a hardened block's pins: the path ends
# that an input port reaches and the path starts that reach an output port. A block's pins are
# seen from outside (block_pins 1), so that paths leave from its outputs and arrive at its inputs.
# Ends that are ports are left out. Returns a dict from each cell's name to the terminals that
# reach it.
proc port_path_cells {terminals {block_pins 0}} {
  set cells [dict create]
  foreach terminal $terminals {
    if {([get_property $terminal direction] eq "input") != $block_pins} {
      set ends [get_fanout -from $terminal -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $terminal -startpoints_only -flat]
    }
    foreach end $ends {
      if {[get_ports -quiet [get_full_name $end]] ne ""} {
        continue
      }
      set cell [get_cells -quiet -of_objects $end]
      if {$cell ne ""} {
        dict lappend cells [get_full_name $cell] [get_full_name $terminal]
      }
    }
  }
  return $cells
}

# The level's ports other than the scan ports and the ports named
proc data_ports {skipped} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && $name ni $skipped} {
      lappend ports $port
    }
  }
  return $ports
}

# The clock pins of the registers on paths through the level's ports, scan and clock ports left out
proc port_register_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set pins {}
  foreach cell [dict keys [port_path_cells [data_ports $clock_ports]]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}
