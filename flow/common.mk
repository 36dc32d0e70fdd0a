# Layout settings of both levels

export PLATFORM = asap7
export FLOW_HOOKS = $(FLOW_ROOT)/flow

# Cells, with the first threshold voltage for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_HOOKS)/taps.tcl
export POST_PDN_TCL = $(FLOW_HOOKS)/grid_check.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Lowest routing layer of signals
export MIN_ROUTING_LAYER = M2
