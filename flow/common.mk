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

# The repair on the global routes mends setup only, and hold is repaired after the tree on the
# placement and after detailed routing on the extraction. On the global routes the top's clocks read
# about 18 ps apart from the routed figure, and hold repair there added over a thousand buffers that
# the routed top did not need (recovery-01).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/grt_repair.tcl
export GRT_HOLD_SLACK_MARGIN = -1000
