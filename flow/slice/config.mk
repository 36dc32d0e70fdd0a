# Slice layout settings

export DESIGN_NAME = cls_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7

# Netlist, constraints and outline, given by flow/flow.mk
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
include $(SLICE_OUTLINE)

# Cells and macros
export ASAP7_USE_VT = LVT RVT SLVT
SLICE_MACROS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FLOW_HOOKS = $(FLOW_ROOT)/flow
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/slice/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_HOOKS)/slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/slice/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_HOOKS)/slice/blockages.tcl
export TAPCELL_TCL = $(FLOW_HOOKS)/slice/taps.tcl
export PDN_TCL = $(FLOW_HOOKS)/slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_HOOKS)/grid_check.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Routing layers, M1 to M6 for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
