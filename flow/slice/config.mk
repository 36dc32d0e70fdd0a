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

# Clock wires are estimated on M5, where the tree is routed
export LAYER_PARASITICS_FILE = $(FLOW_HOOKS)/slice/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.62

# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
# Timing is repaired in POST_CTS_TCL, once the SRAMs hang on the tree and the port budgets
# count from its mean arrival.
export PRE_CTS_TCL = $(FLOW_HOOKS)/slice/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_HOOKS)/slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Port registers clocked more than this many ps after the earliest move onto an early leaf
export PORT_CLOCK_SPREAD = 12
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} $(PNR_CTS_OPTIONS)
export SETUP_SLACK_MARGIN = 20
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# Hold margin: the 9.4 ps that the slice keeps at FF in sign-off, and the 1.05 ps by which the flow's
# timer on the open extractor's parasitics read hold kinder than sign-off's at worst, rounded up
# (specification, Hold margin; recovery-12, recovery-13). The routed hold repair holds it on the open
# extraction. Without it (ECO_OPEN_HOLD_MARGIN empty) the router's routed repair holds ECO_HOLD_MARGIN on
# its own extraction, which read up to 4.9 ps kinder (recovery-08). The repair after the tree, on the
# placement's estimate, aims lower, since padding there to the routed margin left paths over it once
# routed (recovery-04, recovery-06).
export HOLD_SLACK_MARGIN = 6
export ECO_OPEN_HOLD_MARGIN = 11
export ECO_HOLD_MARGIN = 15

# Routing
# On the routed extraction, ahead of the routed repair, the clock buffers at both ends of the port
# registers' window change flavour while that narrows the window.
export ECO_CLOCK_TCL = $(FLOW_HOOKS)/eco_clock.tcl
export GDS_ALLOW_EMPTY = fake.*
