# Slice placement blockages

# Collect the macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Tell whether a macro's pins face east, as in MY and R180
proc pins_east {inst} {
  expr {[$inst getOrient] in {MY R180}}
}

# Block gaps under 14 um between facing edges without pins, which are too narrow for tapped rows.
# Pin edges keep their channel for the logic that they serve. The blockages are soft because
# the taps of the rows that cross them are placed later, and may stay there.
set narrowest 14000
set blocked 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]

    # Check the gap east of the first macro
    set gap [expr {[$b xMin] - [$a xMax]}]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    set pinless [expr {![pins_east $first] && [pins_east $second]}]
    if {$pinless && $gap > 0 && $gap < $narrowest && $high > $low} {
      [odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high] setSoft
      incr blocked
    }

    # Check the gap north of it
    set gap [expr {[$b yMin] - [$a yMax]}]
    set low [expr {max([$a xMin], [$b xMin])}]
    set high [expr {min([$a xMax], [$b xMax])}]
    if {$gap > 0 && $gap < $narrowest && $high > $low} {
      [odb::dbBlockage_create $block $low [$a yMax] $high [$b yMin]] setSoft
      incr blocked
    }
  }
}
puts "Blocked $blocked narrow gaps between pinless macro edges"
