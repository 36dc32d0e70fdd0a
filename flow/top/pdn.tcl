# Top power grid

source $::env(FLOW_HOOKS)/common.tcl

# Add rails and straps for the strip's cells, supply pins on M9
define_core_grid M9

# Add M7 straps over the whole top and the M8 and M9 mesh.
# The mesh is as dense as the spacing allows, because the drop at the slices is mostly the spread
# of each bump's current into it: at a pitch of 10.8 um it came to 2.3% of the supply. Straps over
# 1 um wide need 1 um of spacing on M8 and M9, and every bump covers three straps of its rail.
lassign $::env(TOP_M7_STRAPS) width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M7 M8}

# Widen the cut pitch of the M6 to M7 and M8 to M9 vias.
# The default M6 to M7 pitch breaks the via spacing rule, and the M8 to M9 one puts cuts outside the straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M7 straps onto the slices' M6 supply pins, with a second set over the slices halfway
# between the core's. Each slice draws about 56 mW, and at the core's pitch alone its feed
# dropped 2.4% of the supply. A macro grid's offset counts from the slice's west edge.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cls_slice \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {$offset + $pitch / 2 - $::env(PORT_COLUMN)}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}
