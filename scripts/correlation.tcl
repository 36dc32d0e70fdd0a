# Flow and sign-off timing side by side

package require json

lassign $argv build report

# Read the flow's routed summary: mode, corner, then setup and hold WNS in ps. Every line must parse.
proc flow_figures {file} {
  set stream [open $file]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set number {(-?[0-9]+\.[0-9]+)}
  set pattern "^(\\S+) +(slow|fast) +setup WNS +$number ps TNS +$number ps, hold WNS +$number ps TNS +$number ps\$"
  set figures {}
  foreach line $lines {
    if {![regexp $pattern $line -> mode corner setup setup_total hold hold_total]} {
      error "$file: line does not parse: $line"
    }
    dict set figures $mode $corner [list $setup $hold]
  }
  return $figures
}

# Read one of sign-off's figures in ps
proc signoff_figure {figures file name} {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    error "$file: no figure $name"
  }
  expr {[dict get $figures $name] * 1000.0}
}

# Pair each level, revision and grade
set rows {}
foreach level {slice top} {
  foreach revision {a b} {
    set file $build/$level/$revision/final/timing.rpt
    set flow [flow_figures $file]
    foreach {grade mode} {900 func 1000 func1000} {
      set name $level[expr {$grade == 1000 ? 1000 : ""}]-$revision
      set json $build/signoff/$name/report.json
      set stream [open $json]
      set signoff [dict get [json::json2dict [read $stream]] figures]
      close $stream
      puts "correlation: $name against $mode in $file"
      foreach {check index} {setup 0 hold 1} {
        foreach {corner library} {slow SS fast FF} {
          if {![dict exists $flow $mode $corner]} {
            error "$file: no $mode $corner line"
          }
          set flow_slack [lindex [dict get $flow $mode $corner] $index]
          set signoff_slack [signoff_figure $signoff $json ${check}_slack_func_${library}_ns]
          lappend rows [list $name $grade "$check $library" $flow_slack $signoff_slack]
        }
      }
    }
  }
}

# Write the table
set out [open $report w]
puts $out "Worst slack of the functional mode in ps: the flow's routed report against sign-off."
puts $out "The flow times grade 1000 as mode func1000, and sign-off names it func."
puts $out ""
set format "%-13s %5s %-9s %9s %9s %11s"
puts $out [format $format name grade check flow sign-off difference]
foreach row $rows {
  lassign $row name grade check flow_slack signoff_slack
  puts $out [format $format $name $grade $check $flow_slack [format %.1f $signoff_slack] \
    [format %+.1f [expr {$flow_slack - $signoff_slack}]]]
}
close $out
puts "correlation: [llength $rows] figures in $report"
