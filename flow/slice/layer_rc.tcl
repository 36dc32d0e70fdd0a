# Slice wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed.
# The platform's clock value is about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5
