# Routed timing of one mode at one corner

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# Read the open extractor's parasitics, which the routed hold repair read too, then the constraints with
# the tree built, so that port budgets count from its mean arrival
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths and the summary line
set label "$::env(REPORT_MODE) $::env(REPORT_CORNER)"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(REPORT).hold
report_clock_skew > $::env(REPORT).skew
set summary [format "%-12s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $label \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $summary
set out [open $::env(REPORT) w]
puts $out $summary
close $out
