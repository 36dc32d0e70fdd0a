# Top rows

# Keep rows in the east strip only, so that the slice column and its channels hold no cells
set block [ord::get_db_block]
set strip_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_x [expr {max($strip_x, [[$inst getBBox] xMax])}]
  }
}
set strip_x [expr {$strip_x + round($::env(SLICE_CHANNEL) * 1000)}]

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $strip_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set x [expr {[$box xMin] + int(ceil(double($strip_x - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $x) / $site_width}]
  set y [$box yMin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $site_width
  }
  incr trimmed
}
puts [format "Rows start at x %.3f um, %d trimmed" [expr {$strip_x / 1000.0}] $trimmed]
