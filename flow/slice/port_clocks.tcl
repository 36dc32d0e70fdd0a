# Port registers on the slice's clock tree

# Sort clock pins by their latest arrival
proc port_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  lsort -real -index 0 $arrivals
}

# Follow a clock net up through the tree's buffers to the net they all hang from: the clock port's
# net, or a clock gate's output
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Find the leaf net that a late port register moves to, or "" where none hangs from its root
proc early_leaf {iterm arrivals} {
  set block [ord::get_db_block]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
  set root [clock_root [$iterm getNet]]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set shortest 1e12
  foreach candidate $arrivals {
    lassign $candidate candidate_arrival candidate_name
    if {$candidate_arrival > $median} {
      break
    }
    set candidate_iterm [$block findITerm $candidate_name]
    if {[$candidate_iterm getNet] eq [$iterm getNet] || [clock_root [$candidate_iterm getNet]] ne $root} {
      continue
    }
    lassign [$candidate_iterm getAvgXY] found candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest [$candidate_iterm getNet]
    }
  }
  list $nearest [expr {$shortest / 1000.0}]
}
