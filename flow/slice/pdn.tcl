# Slice power grid

source $::env(FLOW_HOOKS)/common.tcl

# Add rails, straps and supply pins on M6
define_core_grid M6

# Strap every macro on M5, down to its M4 supply pins and up to the M6 straps.
# The halo is half the rows' halo, so that the core straps still reach the rail next to a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
