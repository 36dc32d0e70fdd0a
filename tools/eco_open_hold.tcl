# Routed hold repair on the open extractor's parasitics, the router's own commands
# Sourced by eco_timing.tcl after the router's routed repair, which then mends setup and limits only.
# The router's extraction read hold up to 4.9 ps kinder than sign-off's, the open extractor's within
# 1.05 ps (recovery-12), and the router's routed repair command extracts with its own at each round.
# Each round writes the layout, has the open tools extract it (flow/open_extract.tcl), reads that
# extraction, pads the hold ends under the margin, and places and routes the new cells with
# follow_edits; the last extraction is the one that the round's figures come from.

proc open_extract {} {
  set def $::env(RESULTS_DIR)/5_3_open.def
  set spef $::env(RESULTS_DIR)/5_3_open.spef
  write_def $def
  set log $::env(RESULTS_DIR)/5_3_open_extract.log
  if {[catch {exec env OPEN_EXTRACT_DEF=$def OPEN_EXTRACT_SPEF=$spef $::env(OPEN_EXTRACT_EXE) -no_splash \
      -threads $::env(NUM_CORES) -exit $::env(OPEN_EXTRACT_TCL) > $log 2>@1} error]} {
    error "open extraction failed ($error); see $log"
  }
  read_spef $spef
  file delete $def $spef
}

proc open_report {label} {
  foreach corner {slow fast} {
    puts [format "ECO open %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

set margin $::env(ECO_OPEN_HOLD_MARGIN)
follow_edits
for {set round 1} {$round <= 4} {incr round} {
  open_extract
  open_report "round $round"
  if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) >= $margin} {
    break
  }
  set before [llength [get_cells -quiet hold*]]
  repair_timing -hold -hold_margin $margin -hold_beyond 0 -hold_missed_only
  puts "ECO open round $round: hold buffers [llength [get_cells -quiet hold*]], $before before"
  follow_edits -detailed -route_args [list -output_drc $::env(REPORTS_DIR)/5_3_open_drc.rpt]
}
global_route -end_incremental
open_extract
open_report after
