# Slice macro placement

source $::env(FLOW_HOOKS)/common.tcl
lassign [die_size] width height

# Find exactly one macro by master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Return a master's width and height in microns
proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# Read the macro sizes
lassign [macro_size fakeram7_64x28] entry_width entry_height
lassign [macro_size fakeram_256x64] key_width key_height
lassign [macro_size fakeregfile_128x64] bank_width bank_height

# Set the columns, west to east.
# The key memories sit side by side on the south edge, since two of them (84 um) do not fit one
# above the other in the outline. The west banks lie above way 1.
set ingress_channel 11.4
set key_channel 10.0
set bank_channel 10.0
set program_channel 10.8
set east_strip [expr {$::env(REVISION) eq "b" ? 12.0 - $::env(REVISION_STRIP) : 12.0}]
set entry_x 0.0
set key_x [expr {$entry_x + $entry_width + $ingress_channel}]
set bank_west_x [expr {$key_x + $key_width}]
set program_x [expr {$bank_west_x + $key_width + $key_channel}]
set bank_east_x [expr {$program_x + $key_width + $program_channel}]
if {$bank_east_x + $bank_width > $width - $east_strip} {
  error "macros reach into the east $east_strip um"
}
if {$key_height + $bank_height > $height} {
  error "the banks do not fit above the key memories"
}

# Turn each macro's pins toward its logic.
# Way 0 faces the ingress band, way 1 and the banks face the units. Macros on the south edge are
# mirrored in y (MX, R180), so that their read data lie toward the middle of the slice.
set placements [list \
  E0 fakeram7_64x28 *u_entry_0.u_macro $entry_x south R180 \
  E1 fakeram7_64x28 *u_entry_1.u_macro $entry_x north MY \
  K0 fakeram_256x64 *u_key_0.u_macro $key_x south MX \
  K1 fakeram_256x64 *u_key_1.u_macro $bank_west_x south R180 \
  B0 fakeregfile_128x64 *u_bank_0.u_macro $bank_west_x north MY \
  B1 fakeregfile_128x64 *u_bank_1.u_macro [expr {$bank_west_x + $bank_width + $bank_channel}] north MY \
  PM fakeram_256x64 *u_program_memory.*u_macro $program_x south R180 \
  B2 fakeregfile_128x64 *u_bank_2.u_macro $bank_east_x south MX \
  B3 fakeregfile_128x64 *u_bank_3.u_macro $bank_east_x north R0 \
]

# Move a macro east by the least amount that keeps every M5 track out of its pin column.
# The router drops a via onto a pin that a track crosses, and the via's M4 enclosure breaks the
# corner spacing to the macro's own supply stripes: bank 1 at x 61.110 um left 315 markers.
proc clear_of_tracks {x master orientation} {
  set track_offset 12
  set track_pitch 48
  set pin_width 24
  set macro_width [expr {round([lindex [macro_size $master] 0] * 1000)}]
  set x_nm [expr {round($x * 1000)}]
  if {$orientation in {MY R180}} {
    set pin_x [expr {$x_nm + $macro_width - $pin_width}]
  } else {
    set pin_x $x_nm
  }
  set gap [expr {($pin_x - $track_offset) % $track_pitch}]
  if {$gap > 0 && $gap < $pin_width} {
    return $x
  }
  set shift [expr {(($pin_width / 2) - $gap + $track_pitch) % $track_pitch}]
  expr {($x_nm + $shift) / 1000.0}
}

# Place each macro flush with its edge
foreach {role master pattern x edge orientation} $placements {
  set inst [find_macro $master $pattern]
  set x [clear_of_tracks $x $master $orientation]
  set macro_height [lindex [macro_size $master] 1]
  if {$edge eq "north"} {
    set y [expr {$height - $macro_height}]
  } else {
    set y 0.0
  }
  puts [format "Placing %s (%s) at %.3f %.3f %s" $role [$inst getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Check the result
source $::env(FLOW_HOOKS)/checks.tcl
check_macros
