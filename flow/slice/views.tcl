# Slice abstract and timing view of one corner

source [file join [file dirname [info script]] .. common.tcl]
read_placed $::env(VIEW_LIBS) $::env(VIEW_DB) $::env(VIEW_SDC)

# Drop the source latency, since clocks are ideal before the tree
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name cls_slice \
  $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
