# Top wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance.
# The platform gives them none, which stops the grid's analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires as M5, like the slice's
set_wire_rc -clock -layer M5
