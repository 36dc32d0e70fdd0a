# Routed timing repair, the router's own command
# Sourced before the fillers go in, on the detailed route. The level's flow constraints are read
# again on the extraction, so that port budgets count from the routed tree's mean arrival, and hold
# is repaired to the level's margin on the same extraction rules as the routed report. Only ends
# under the margin are padded: without -hold_missed_only the repair also padded ends that met it,
# 974 buffers at top B for 73 ends under the margin (recovery-06). Setup is kept to the flow's
# setup margin.

# Extraction in full, as the routed report's
set extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
proc eco_extract {args} {
  extract_parasitics {*}$args
  write_spef $::env(RESULTS_DIR)/5_3_eco.spef
  read_spef $::env(RESULTS_DIR)/5_3_eco.spef
  file delete $::env(RESULTS_DIR)/5_3_eco.spef
}
eco_extract {*}$extract_args
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
eco_report before
set buffers [llength [get_cells -quiet hold*]]
# With ECO_OPEN_HOLD_MARGIN, the level's setting, hold is repaired on the open extractor's parasitics
# instead (eco_open_hold.tcl); with it empty, the router's repair holds ECO_HOLD_MARGIN on its own
set open_hold [expr {[info exists ::env(ECO_OPEN_HOLD_MARGIN)] && $::env(ECO_OPEN_HOLD_MARGIN) ne ""}]
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -extract_args $extract_args \
  -hold_args [list -hold_beyond 0 -hold_missed_only] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1] \
  {*}[expr {$open_hold ? "-skip_hold" : ""}]
eco_extract {*}$extract_args
eco_report after
puts "ECO: hold buffers [llength [get_cells -quiet hold*]], $buffers before"
if {$open_hold} {
  source [file join [file dirname [info script]] eco_open_hold.tcl]
  puts "ECO: hold buffers [llength [get_cells -quiet hold*]] after the open extraction's repair"
}
