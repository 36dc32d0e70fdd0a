# Top rows

# Keep rows in the port column and the east strip only, so that the slice column and its channels
# hold no cells. The port column ends a macro halo short of the slices.
set block [ord::get_db_block]
set column_x 1000000000
set strip_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
    set strip_x [expr {max($strip_x, [[$inst getBBox] xMax])}]
  }
}
set column_x [expr {$column_x - round($::env(MACRO_ROWS_HALO_X) * 1000)}]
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
  set y [$box yMin]
  set orientation [$row getOrient]
  set column_sites [expr {($column_x - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + int(ceil(double($strip_x - [$box xMin]) / $site_width)) * $site_width}]
  set strip_sites [expr {([$box xMax] - $x) / $site_width}]
  set column_start [$box xMin]
  odb::dbRow_destroy $row
  if {$column_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $column_start $y $orientation HORIZONTAL $column_sites $site_width
  }
  if {$strip_sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $strip_sites $site_width
  }
  incr trimmed
}
puts [format "Rows end at x %.3f um in the port column and start at x %.3f um in the strip, %d trimmed" \
  [expr {$column_x / 1000.0}] [expr {$strip_x / 1000.0}] $trimmed]
