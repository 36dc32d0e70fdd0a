# Setup or hold slack of each endpoint near the worst, as the flow reads the routed level

# Read the routed level at one corner with the flow's own extraction
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# Read the constraints with the tree counted, so that port budgets start at its mean arrival
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The side: min for hold, max for setup
set side $::env(CHECK_PATH_DELAY)
if {$side ni {min max}} {
  error "CHECK_PATH_DELAY must be min or max, not $side"
}

# Write each endpoint under the limit once: its name, whether it is a block's pin, and its slack in ps
set block [ord::get_db_block]
set out [open $::env(CHECK_REPORT) w]
set count 0
foreach path [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $::env(CHECK_SLACK_LIMIT)] {
  set name [get_full_name [$path pin]]
  set kind register
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set kind port
  } elseif {[[[$iterm getInst] getMaster] isBlock]} {
    set kind block
  }
  puts $out [format "%s\t%s\t%.3f" $name $kind [expr {[$path slack] * 1e12}]]
  incr count
}
close $out
puts "$side endpoints: $count under $::env(CHECK_SLACK_LIMIT) ps, worst [format %.2f [worst_slack -$side]] ps"
