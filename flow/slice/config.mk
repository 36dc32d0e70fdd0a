# Slice layout settings

export DESIGN_NAME = cls_slice
export DESIGN_NICKNAME = slice
include $(FLOW_ROOT)/flow/common.mk

# Netlist, constraints and outline, given by flow/flow.mk
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
include $(SLICE_OUTLINE)

# Macros
SLICE_MACROS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export IO_CONSTRAINTS = $(FLOW_HOOKS)/slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/slice/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_HOOKS)/slice/blockages.tcl
export PDN_TCL = $(FLOW_HOOKS)/slice/pdn.tcl

# Signals on M1 to M6
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
