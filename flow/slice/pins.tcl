# Slice pin placement

source $::env(FLOW_HOOKS)/common.tcl
lassign [die_size] width height

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place a list of pins along an edge, alternating M4 and M6, each on its layer's track
proc place_pin_column {pins x y_start step} {
  set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
  set y $y_start
  set index 0
  foreach pin $pins {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    lassign [dict get $tracks $layer] offset pitch
    set track_y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $track_y] -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
  }
}

# Pins sit on tracks already, so the placer only pulls each to the edge
suppress_message PPL 70

# West edge: header beats between the entry memories
set entry_height 6.0
set west_margin 3.0
set west_pins [concat hdr_valid [bus_bits hdr_data 128]]
set west_low [expr {$entry_height + $west_margin}]
set west_step [expr {($height - 2 * $west_low) / ([llength $west_pins] - 1)}]
place_pin_column $west_pins 0 $west_low $west_step

# East edge: clock in the middle, outputs below it, writes and control above
set east_step 0.40
set middle [expr {$height / 2}]
place_pin_column core_clk $width $middle 0

set east_south [concat core_rst_n res_valid [lreverse [bus_bits res_data 64]] \
  cfg_ready sts_paused sts_error [lreverse [bus_bits ts_count 32]] [lreverse [bus_bits slice_id 3]]]
place_pin_column $east_south $width [expr {$middle - $east_step}] [expr {-$east_step}]

set east_north [concat ctl_pause cfg_valid [bus_bits cfg_addr 12] [bus_bits cfg_wdata 64] \
  scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
place_pin_column $east_north $width [expr {$middle + $east_step}] $east_step

# Every port must have been placed by now
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins left unplaced: $missing"
}
