# Shared procedures of the layout scripts

# Die width and height in microns
proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]
}

# A placed database with one corner's libraries, constraints and placement parasitics
proc read_placed {libs db sdc} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $db
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
