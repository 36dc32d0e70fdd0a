# Top slice placement

source $::env(FLOW_HOOKS)/common.tcl
set block [ord::get_db_block]
set slice_height [expr {[[[ord::get_db] findMaster cls_slice] getHeight] / 1000.0}]
set pitch [expr {$slice_height + $::env(SLICE_CHANNEL)}]

# Check that the pitch keeps each slice's M4 and M6 pins on the top's tracks
set track_grid 192
if {round($pitch * 1000) % $track_grid != 0} {
  error [format "slice pitch %.3f um is no multiple of the M4 and M6 track grid of %.3f um" $pitch \
    [expr {$track_grid / 1000.0}]]
}

# Stack slice 0 to 5 from south to north east of the port column, unturned so that their pins line up
set x $::env(PORT_COLUMN)
for {set index 0} {$index < 6} {incr index} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cls_slice" && [string match *u_slice_$index [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one slice matching *u_slice_$index, found [llength $found]"
  }
  set y [expr {$index * $pitch}]
  puts [format "Placing slice %d (%s) at %.3f %.3f" $index [[lindex $found 0] getName] $x $y]
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation R0 -exact
}

# Check the result
source $::env(FLOW_HOOKS)/checks.tcl
check_macros
