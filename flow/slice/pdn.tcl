# Slice power grid

source $::env(FLOW_HOOKS)/common.tcl

# Add rails, straps and supply pins on M6
define_core_grid M6

# Add a second set of M5 straps halfway between the core's.
# At 1000 MHz the macro clock buffers beside the header banks, 3 um of M1 and M2 rail from the
# nearest strap, dropped 0.77% of the supply against the 0.75% allowed inside the slice. The
# straps land on the rails by the same via stacks as the first set.
lassign [dict get $::core_straps M5] width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {$offset + $pitch / 2}]

# Strap the entry memories on wide M5 at half the pitch.
# They are only 6 um tall, so no core strap crosses their middle, and on the common macro grid
# their drop was 1.06% of the supply against the 0.75% allowed inside the slice.
define_pdn_grid -name entries -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
# The via rule for this strap width lands on M4 with a 0.216 x 0.096 um shape, whose 96 nm height
# is an even multiple of M4's 24 nm width, which the M4 width rule forbids once the memory's own
# pin is not around it (at the top, where the memory lies inside the slice). The straps take the
# default rule instead, two cuts a crossing, which lands with 24 nm as on the other macros.
add_pdn_stripe -grid entries -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid entries -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864 -max_columns 2
add_pdn_connect -grid entries -layers {M5 M6}

# Strap every other macro on M5, down to its M4 supply pins and up to the M6 straps.
# The halo is half the rows' halo, so that the core straps still reach the rail next to a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
