# Slice pin placement

source $::env(FLOW_HOOKS)/common.tcl
lassign [die_size] width height

# Quiet the snap notes, since every pin sits on a track and only moves to the edge
suppress_message PPL 70

# Place the header pins on the west edge, between the entry memories
set entry_height 6.0
set west_margin 3.0
set west_pins [concat hdr_valid [bus_bits hdr_data 128]]
set west_low [expr {$entry_height + $west_margin}]
set west_step [expr {($height - 2 * $west_low) / ([llength $west_pins] - 1)}]
place_pin_line $west_pins {M4 M6} west $west_low $west_step

# Place the clock mid-east, outputs below it, writes and control above
# The 104 pins below the clock need 37.4 um at 0.36 um, inside the half height of 39.96 um
set east_step 0.36
set middle [expr {$height / 2}]
place_pin_line core_clk {M4 M6} east $middle 0

set east_south [concat core_rst_n res_valid [lreverse [bus_bits res_data 64]] \
  cfg_ready sts_paused sts_error [lreverse [bus_bits ts_count 32]] [lreverse [bus_bits slice_id 3]]]
place_pin_line $east_south {M4 M6} east [expr {$middle - $east_step}] [expr {-$east_step}]

set east_north [concat ctl_pause cfg_valid [bus_bits cfg_addr 12] [bus_bits cfg_wdata 64] \
  scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
place_pin_line $east_north {M4 M6} east [expr {$middle + $east_step}] $east_step

require_pins_placed
