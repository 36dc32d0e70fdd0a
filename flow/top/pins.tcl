# Top pin placement

source $::env(FLOW_HOOKS)/common.tcl
lassign [die_size] width height
set slice [[ord::get_db] findMaster cls_slice]
set slice_width [expr {[$slice getWidth] / 1000.0}]
set slice_height [expr {[$slice getHeight] / 1000.0}]
set pitch [expr {$slice_height + $::env(SLICE_CHANNEL)}]

# Quiet the snap notes, since every pin sits on a track and only moves to the edge
suppress_message PPL 70

# Find the layer and centre of a slice pin
proc slice_pin {slice name} {
  set shape [lindex [[lindex [[$slice findMTerm $name] getMPins] 0] getGeometry] 0]
  list [[$shape getTechLayer] getName] \
    [expr {([$shape xMin] + [$shape xMax]) / 2000.0}] [expr {([$shape yMin] + [$shape yMax]) / 2000.0}]
}

# Place each slice's header pins on the west edge, level with its own
for {set index 0} {$index < 6} {incr index} {
  set pins [list "hdr_valid\[$index\]" hdr_valid]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend pins "hdr_data\[[expr {128 * $index + $bit}]\]" "hdr_data\[$bit\]"
  }
  foreach {pin slice_name} $pins {
    lassign [slice_pin $slice $slice_name] layer x y
    place_pin -pin_name $pin -layer $layer -location [list 0 [expr {$index * $pitch + $y}]] \
      -force_to_die_boundary
  }
}

# Place the clock at mid-height on the east, the reset above it and the results below
set east_step 0.40
set middle [expr {$height / 2}]
place_pin_line core_clk {M4 M6} east $middle 0
place_pin_line core_rst_n {M6 M4} east [expr {$middle + $east_step}] 0
place_pin_line [concat res_valid [bus_bits res_data 64]] {M6 M4} east \
  [expr {$middle - $east_step}] [expr {-$east_step}]

# Spread APB on the south and scan on the north edge inside revision B's outline, clear of the M7
# straps as of the core's. Both revisions take the window from revision A's slice and B's east edge,
# so that these pins stand exactly alike.
dict set ::core_straps M7 $::env(TOP_M7_STRAPS)
set strip $::env(REVISION_STRIP)
if {$::env(REVISION) eq "b"} {
  set slice_width_a [expr {$slice_width + $strip}]
  set revision_b_east $width
} else {
  set slice_width_a $slice_width
  set revision_b_east [expr {$width - $strip}]
}
set window [list [expr {$::env(PORT_COLUMN) + $slice_width_a + 1.0}] [expr {$revision_b_east - 1.0}]]
proc spread {pins layers edge window} {
  lassign $window low high
  place_pin_line $pins $layers $edge $low [expr {($high - $low) / ([llength $pins] - 1)}]
}

set apb_pins [concat pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 16] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
spread $apb_pins {M5 M7} south $window

set scan_pins scan_en
for {set chain 0} {$chain < 52} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $scan_pins {M5 M7} north $window

require_pins_placed
