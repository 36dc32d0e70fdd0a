# Abstract and timing view of one corner of a level

source [file join [file dirname [info script]] common.tcl]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Time a routed level on its extraction and built tree, a placed one on estimates and ideal clocks.
# The parasitics go through a SPEF file, since timing sees an extraction only once it is read.
if {$::env(VIEW_PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(VIEW_LIB)].spef
  read_spef [file rootname $::env(VIEW_LIB)].spef
  file delete [file rootname $::env(VIEW_LIB)].spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# Write the views
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name [[ord::get_db_block] getName] \
  $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Write where the port registers are clocked against the latest register, for the top's tree.
# max_clock_tree_path gives only the latest register of all.
if {[info exists ::env(VIEW_PORTS)]} {
  report_worst_slack -max
  set port_arrivals {}
  foreach pin [port_register_pins] {
    lappend port_arrivals [get_property $pin arrival_max_rise]
  }
  set port_arrivals [lsort -real $port_arrivals]
  set latest 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set stream [open $::env(VIEW_PORTS) w]
  puts $stream [format "port_first %.1f" [expr {$latest - [lindex $port_arrivals 0]}]]
  puts $stream [format "port_last %.1f" [expr {$latest - [lindex $port_arrivals end]}]]
  close $stream
  puts [format "Port registers %d, clocked %.1f to %.1f ps before the latest register at %.1f ps" \
    [llength $port_arrivals] [expr {$latest - [lindex $port_arrivals 0]}] \
    [expr {$latest - [lindex $port_arrivals end]}] $latest]
}
