# Top layout settings

export DESIGN_NAME = cls_top
export DESIGN_NICKNAME = top
include $(FLOW_ROOT)/flow/common.mk

# Netlist, constraints and outline, given by flow/flow.mk
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
include $(TOP_OUTLINE)

# The placed slice's abstract and timing views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/cls_slice.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cls_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cls_slice_ff.lib
export LAYER_PARASITICS_FILE = $(FLOW_HOOKS)/top/layer_rc.tcl

# Floorplan
export SLICE_CHANNEL = 4.32
export IO_CONSTRAINTS = $(FLOW_HOOKS)/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_HOOKS)/top/blockages.tcl
export PDN_TCL = $(FLOW_HOOKS)/top/pdn.tcl

# The slices tie their scan outputs low until the chains are stitched, so these ports have no path yet
export FLOW_UNTIMED = scan_out*

# Signals on M1 to M7, M8 and M9 for power
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/top/place.tcl
