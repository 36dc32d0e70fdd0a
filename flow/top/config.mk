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
# The channel makes the slice pitch 84.288 um, a multiple of 0.192 um, where the M4 and M6 tracks
# meet, so that the pins of every slice lie on the top's tracks.
export SLICE_CHANNEL = 4.368

# A column of rows west of the slices holds the header ports' buffers
export PORT_COLUMN = 4.32
export IO_CONSTRAINTS = $(FLOW_HOOKS)/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_HOOKS)/top/blockages.tcl
export PDN_TCL = $(FLOW_HOOKS)/top/pdn.tcl

# M7 straps over the whole top: width, spacing, pitch and offset in um, which the pins keep clear of
export TOP_M7_STRAPS = 0.544 0.128 10.8 2.0

# The slices tie their scan outputs low until the chains are stitched, so these ports have no path yet
export FLOW_UNTIMED = scan_out*

# Signals on M1 to M7, M8 and M9 for power
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60

# Scan chains, stitched by location after global placement.
# Three chains run on core_clk and one on pclk, each from and back to the north edge.
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk 3 pclk 1
export SCAN_PORT_EDGE = north
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_NOT_LAST = *_sync.first_stage*

# Clock tree
# The tree builder clocks the top's registers, and POST_CTS_TCL adds the slices' own trunk,
# balances it against them by the slices' insertion delay and repairs timing.
export PRE_CTS_TCL = $(FLOW_HOOKS)/top/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_HOOKS)/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/cls_slice_ss.lib
export SLICE_PORTS = $(SLICE_VIEWS)/cls_slice_ports.txt
# How far ahead of the top's registers the tree clocks the slices' port registers, by the router's
# reading at placement: what flat timing on sign-off's extraction reads them later (specification,
# section Clocks and resets)
export SLICE_CLOCK_LEAD = 12
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} $(PNR_CTS_OPTIONS)
export SETUP_SLACK_MARGIN = 20
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# Hold margin: the 12.5 ps that the top keeps at FF in sign-off, and the 0.09 ps by which the flow's
# timer on the open extractor's parasitics read hold kinder than sign-off's at worst, rounded up
# (specification, Hold margin; recovery-12, recovery-13). The routed hold repair holds it on the open
# extraction. Without it (ECO_OPEN_HOLD_MARGIN empty) the router's routed repair holds ECO_HOLD_MARGIN on
# its own extraction, which read up to 4.0 ps kinder (recovery-08). The repair after the tree aims at
# 15 ps.
export HOLD_SLACK_MARGIN = 15
export ECO_OPEN_HOLD_MARGIN = 13
export ECO_HOLD_MARGIN = 17

# Routing and GDS, with the routed slice merged in.
# After detailed routing, the delay buffers ahead of the top's registers are trimmed where the skew
# between the levels' port registers exceeds 20 ps on the extraction.
export POST_DETAIL_ROUTE_TCL = $(FLOW_HOOKS)/top/eco_skew.tcl
# On the routed extraction, ahead of the routed repair, the clock buffers at both ends of the top's
# port registers' window change flavour while that narrows the window.
export ECO_CLOCK_TCL = $(FLOW_HOOKS)/eco_clock.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
