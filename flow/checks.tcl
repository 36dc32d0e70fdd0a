# Flow checks that stop a run

# Re-read an SDC file and fail on any object query that matches nothing
proc check_sdc_matches {sdc} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    trace add execution $query leave record_empty_query
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    trace remove execution $query leave record_empty_query
  }
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  foreach miss $::sdc_misses {
    puts "Constraint matches nothing: $miss"
  }
  if {[llength $::sdc_misses] > 0} {
    error "[llength $::sdc_misses] object queries in $sdc match nothing"
  }
  puts "Every object query in [file tail $sdc] matches"
}

# Test each pattern of a query on its own, so that one miss among several hits is seen
proc record_empty_query {command code result operation} {
  if {$code != 0 || [info exists ::sdc_query_busy]} {
    return
  }
  set words [lrange $command 1 end]
  if {[lsearch -exact $words -quiet] >= 0} {
    return
  }
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $words [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set ::sdc_query_busy 1
  foreach pattern $patterns {
    if {[llength [uplevel #0 [list [lindex $command 0] -quiet {*}$options $pattern]]] == 0} {
      lappend ::sdc_misses "[lindex $command 0] $pattern"
    }
  }
  if {[llength $patterns] == 0 && [llength $result] == 0} {
    lappend ::sdc_misses $command
  }
  unset ::sdc_query_busy
}

# Fail on endpoints without a timing check, unclocked registers and loops.
# Objects that match a pattern of the exempt list are counted and left out.
proc check_constrained {report {exempt {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set gaps {}
  set left_out 0
  foreach line $lines {
    set object [string trim $line]
    if {$object eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      set heading $object
      continue
    }
    set matched 0
    foreach pattern $exempt {
      if {[string match $pattern $object]} {
        set matched 1
      }
    }
    if {$matched} {
      incr left_out
    } else {
      lappend gaps "$heading $object"
    }
  }
  if {[llength $lines] > 0 && [llength $gaps] == 0 && $left_out == 0} {
    lappend gaps [join $lines]
  }
  if {$left_out > 0} {
    puts "Left out $left_out objects that match $exempt"
  }
  foreach gap $gaps {
    puts $gap
  }
  if {[llength $gaps] > 0} {
    error "constraints leave gaps, see $report"
  }
  puts "No unconstrained endpoint, unclocked register or loop"
}

# Check that macros are placed, fixed, unturned, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "Macro $name is turned ([$inst getOrient])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "Macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "[llength $macros] macros placed legally"
}

# Check the supply pins and the grid's connectivity
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
      puts "Supply net [$net getName] is connected"
    }
  }
}
