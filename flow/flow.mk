# Layout flow

FLOW_THREADS ?= 8
SLICE_NETLIST ?= $(BUILD)/slice/synth/cls_slice.v
SLICE_SDC ?= constraints/slice_flow.sdc
FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Free the scan flops from the platform's dont-use list, so that repair may size them
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Stamp each input by its content, so that a stage is redone when an input's content changes and
# not when only its date does: a stamp is rewritten only when the file's hash differs from it
STAMPS = $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))
$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha1sum $< | cut -d ' ' -f 1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
.PHONY: FORCE
FORCE:

# Find the results of a level ($1) and revision ($2)
flow_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/$(2)

# Run steps of the flow for a level ($1) and revision ($2)
flow_make = $(if $(PNR_EXE),,$(error PNR_EXE is not set))$(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=$(2) \
  WORK_HOME=$(abspath $(BUILD))/$(1)/flow FLOW_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 \
  PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS_$(1))' PRE_FILLCELL_TCL=$(CURDIR)/flow/eco.tcl \
  ECO_REPAIR_TCL=$(abspath $(PNR_ECO_TCL)) REVISION=$(2) \
  OPEN_EXTRACT_EXE=$(OPEN_EXTRACT_EXE) OPEN_EXTRACT_TCL=$(CURDIR)/flow/open_extract.tcl \
  $(FLOW_VARS_$(1)_$(2))

# The open extractor, which extracts the routed layouts for the routed hold repair, the routed reports
# and the hand-off parasitics (flow/open_extract.tcl; specification, Hold margin)
OPEN_EXTRACT_EXE ?= $(shell command -v openroad)

# Extract a routed DEF in the open tools: DEF, SPEF, LEFs after the technology's and the cells'
define open_extract
	@OPEN_EXTRACT_DEF=$(1) OPEN_EXTRACT_SPEF=$(2) TECH_LEF=$(TECH_LEF) \
	  SC_LEF="$(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  ADDITIONAL_LEFS="$(3)" PLATFORM_DIR=$(FLOW_PLATFORM_DIR) RCX_RULES=$(FLOW_PLATFORM_DIR)/rcx_patterns.rules \
	  $(OPEN_EXTRACT_EXE) -no_splash -exit -threads $(FLOW_THREADS) flow/open_extract.tcl \
	  > $(2:.spef=_extract.log) 2>&1 || { tail -n 20 $(2:.spef=_extract.log); exit 1; }
	@grep '^open extraction:' $(2:.spef=_extract.log)
endef

# Run one stage: level, revision, stage, previous stage, hooks, flow steps
define flow_stage
$(call flow_results,$(1),$(2))/$(3).odb: $(call flow_results,$(1),$(2))/$(4).odb $(call stamp,$(5))
	@echo "flow: $(1) $(2), $(3)"
	@$$(call flow_make,$(1),$(2)) $(6)
endef

# Copy the netlist and write a constraint file that sources the project's own, so that its relative
# sources resolve: level, revision, netlist, constraints, other inputs of the first step. The files
# that the constraints source are inputs too.
define flow_inputs
$(call flow_results,$(1),$(2))/1_2_yosys.v: $(call stamp,$(3))
	@mkdir -p $$(@D)
	cp $(3) $$@

$(call flow_results,$(1),$(2))/1_2_yosys.sdc: $(call stamp,$(4) constraints/$(1).sdc constraints/common.sdc)
	@mkdir -p $$(@D)
	echo "source $(abspath $(4))" > $$@

$(call flow_results,$(1),$(2))/1_synth.odb: $(call flow_results,$(1),$(2))/1_2_yosys.v \
    $(call flow_results,$(1),$(2))/1_2_yosys.sdc $(call stamp,$(5))
	@$$(call flow_make,$(1),$(2)) do-1_synth
endef

# Export the placed layout, netlist and timing report: level, revision, design, extra timing libraries
define flow_placed
$(BUILD)/$(1)/$(2)/place/$(3).def $(BUILD)/$(1)/$(2)/place/$(3).v $(BUILD)/$(1)/$(2)/place/$(3).odb &: \
    $(call flow_results,$(1),$(2))/3_place.odb flow/export.tcl
	@mkdir -p $(BUILD)/$(1)/$(2)/place
	cp $(call flow_results,$(1),$(2))/3_place.odb $(BUILD)/$(1)/$(2)/place/$(3).odb
	$$(call flow_script,flow/export.tcl,$(BUILD)/$(1)/$(2)/place/export.log, \
	  EXPORT_DB=$(call flow_results,$(1),$(2))/3_place.odb EXPORT_DEF=$(BUILD)/$(1)/$(2)/place/$(3).def \
	  EXPORT_VERILOG=$(BUILD)/$(1)/$(2)/place/$(3).v)

$(BUILD)/$(1)/$(2)/place/timing.rpt: $(call flow_results,$(1),$(2))/3_place.odb flow/report_paths.tcl flow/common.tcl
	$$(call flow_timing,$(1),$(call flow_results,$(1),$(2))/3_place.odb,$(call flow_results,$(1),$(2))/3_place.sdc,$$@,$(4))
endef

FLOW_CHECKS = flow/checks.tcl flow/common.tcl

# Export the routed layout, netlist and timing reports: level, revision, design, extra timing libraries
# of the slow and the fast corner, LEFs of the blocks. The parasitics are the open extractor's, which
# the routed hold repair reads too.
define flow_routed
$(BUILD)/$(1)/$(2)/final/$(3).def $(BUILD)/$(1)/$(2)/final/$(3).gds $(BUILD)/$(1)/$(2)/final/$(3).v \
    $(BUILD)/$(1)/$(2)/final/$(3).odb $(BUILD)/$(1)/$(2)/final/$(3).sdc $(BUILD)/$(1)/$(2)/final/$(3).spef &: \
    $(call flow_results,$(1),$(2))/6_final.gds flow/open_extract.tcl
	@mkdir -p $(BUILD)/$(1)/$(2)/final
	$$(foreach kind,def v odb sdc,cp $(call flow_results,$(1),$(2))/6_final.$$(kind) $(BUILD)/$(1)/$(2)/final/$(3).$$(kind) &&) true
	$$(call open_extract,$(BUILD)/$(1)/$(2)/final/$(3).def,$(BUILD)/$(1)/$(2)/final/$(3).spef,$(6))
	klayout -zz -rd source=$(call flow_results,$(1),$(2))/6_final.gds -rd target=$(BUILD)/$(1)/$(2)/final/$(3).gds \
	  -r flow/gds_copy.py
	cp $(BUILD)/$(1)/flow/reports/asap7/$(1)/$(2)/scan_chains.txt $(BUILD)/$(1)/$(2)/final/scan_chains.txt

$(BUILD)/$(1)/$(2)/final/timing.rpt: $(BUILD)/$(1)/$(2)/final/$(3).odb $(BUILD)/$(1)/$(2)/final/$(3).spef \
    flow/report_routed.tcl $(wildcard constraints/*.sdc)
	$$(call routed_timing,$(1),$$<,$$@,func,slow,$(SS_CELL_LIBS) $(MACRO_LIBS) $(4))
	$$(call routed_timing,$(1),$$<,$$@,func,fast,$(FF_CELL_LIBS) $(MACRO_LIBS) $(5))
	$$(call routed_timing,$(1),$$<,$$@,func1000,slow,$(SS_CELL_LIBS) $(MACRO_LIBS) $(4),1000)
	$$(call routed_timing,$(1),$$<,$$@,func1000,fast,$(FF_CELL_LIBS) $(MACRO_LIBS) $(5),1000)
	$$(call routed_timing,$(1),$$<,$$@,shift,slow,$(SS_CELL_LIBS) $(MACRO_LIBS) $(4))
	$$(call routed_timing,$(1),$$<,$$@,shift,fast,$(FF_CELL_LIBS) $(MACRO_LIBS) $(5))
	@cat $$(foreach mode,func func1000 shift,$$@.$$(mode)-slow $$@.$$(mode)-fast) > $$@
	@cat $$@
endef

# Report routed timing of one mode and corner: level, database, report, mode, corner, libraries, and
# the grade for a mode of grade 1000, whose constraints are named after it
define routed_timing
	@echo "flow: $(1) routed timing, $(4) mode, $(5) corner"
	$(call flow_script,flow/report_routed.tcl,$(3).$(4)-$(5).log,REPORT_DB=$(2) REPORT_SPEF=$(2:.odb=.spef) \
	  REPORT_SDC=constraints/$(1)$(7)_$(4:1000=).sdc REPORT=$(3).$(4)-$(5) REPORT_MODE=$(4) REPORT_CORNER=$(5) \
	  PLATFORM_DIR=$(FLOW_PLATFORM_DIR) REPORT_LIBS="$(6)")
endef

# Chain the floorplan and placement stages: level, revision, floorplan inputs, placement hooks
define flow_stages
$(call flow_stage,$(1),$(2),2_1_floorplan,1_synth,$(3) flow/common.mk flow/$(1)/config.mk flow/floorplan.tcl \
  flow/$(1)/pins.tcl flow/scan_swap.tcl $(FLOW_CHECKS),do-2_1_floorplan)
$(call flow_stage,$(1),$(2),2_2_floorplan_macro,2_1_floorplan,flow/$(1)/macros.tcl flow/$(1)/blockages.tcl \
  $(FLOW_CHECKS),do-2_2_floorplan_macro)
$(call flow_stage,$(1),$(2),2_3_floorplan_tapcell,2_2_floorplan_macro,flow/taps.tcl,do-2_3_floorplan_tapcell)
$(call flow_stage,$(1),$(2),2_floorplan,2_3_floorplan_tapcell,flow/$(1)/pdn.tcl flow/grid_check.tcl $(FLOW_CHECKS),\
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
$(call flow_stage,$(1),$(2),3_3_place_gp,2_floorplan,$(4),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
$(call flow_stage,$(1),$(2),3_place,3_3_place_gp,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
endef

# Chain the clock tree, routing and finishing stages: level, revision, clock tree hooks
define flow_finish
$(call flow_stage,$(1),$(2),4_cts,3_place,$(3) flow/cts_repair.tcl flow/scan_stitch.tcl flow/common.tcl,do-4_1_cts do-4_cts)
$(call flow_stage,$(1),$(2),5_1_grt,4_cts,flow/grt_repair.tcl,do-5_1_grt)
$(call flow_stage,$(1),$(2),5_2_route,5_1_grt,$(FLOW_ROUTE_HOOKS_$(1)_$(2)),do-5_2_route)
$(call flow_stage,$(1),$(2),5_route,5_2_route,flow/eco.tcl flow/open_extract.tcl $(PNR_ECO_TCL) tools/eco_open_hold.tcl $(FLOW_ECO_$(1)_$(2)),\
  do-5_3_fillcell do-5_route do-5_route.sdc)
$(call flow_stage,$(1),$(2),6_final,5_route,,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(call flow_results,$(1),$(2))/6_final.gds: $(call flow_results,$(1),$(2))/6_final.odb
	@echo "flow: $(1) $(2), GDS"
	@$$(call flow_make,$(1),$(2)) do-gds
endef

# Run a script in the layout tool: script, log, environment
define flow_script
	@$(3) $(PNR_EXE) -exit -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# Report placed timing at the slow corner: level, database, constraints, report, extra libraries
define flow_timing
	@echo "flow: $(1) timing at placement"
	$(call flow_script,flow/report_paths.tcl,$(4:.rpt=.log),REPORT_LEVEL=$(1) REPORT_DB=$(2) REPORT_SDC=$(3) \
	  REPORT=$(4) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) REPORT_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS) $(5)")
	@head -n 2 $(4)
endef

# Draw a layout picture with the open viewer: DEF, LEFs, picture, width in pixels
define flow_image
	@mkdir -p $(dir $(3))
	@IMAGE_DEF=$(1) IMAGE_LEFS="$(2)" IMAGE_PNG=$(abspath $(3)) IMAGE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/image.tcl > $(BUILD)/$(notdir $(3:.png=.log)) 2>&1 \
	  || { tail -n 20 $(BUILD)/$(notdir $(3:.png=.log)); exit 1; }
	@echo "flow: picture $(3)"
endef

# Revisions: A, and B with the east strip given up at both levels, from the same netlists.
# REV picks the revision of the phony targets below.
REVISIONS = a b
REV ?= a

# Slice
slice_outline = $(BUILD)/slice/outline-$(1).mk
SLICE_OUTLINE = $(call slice_outline,$(REV))
SLICE_DIR = $(BUILD)/slice/$(REV)
SLICE_PLACE = $(SLICE_DIR)/place
SLICE_FINAL = $(SLICE_DIR)/final

.PHONY: place-slice floorplan-slice ci-place-slice views-slice route-slice

# Size the outline from the netlist: revision
define slice_outline_rule
$(call slice_outline,$(1)): $(SLICE_NETLIST) flow/slice/outline.tcl
	@mkdir -p $$(@D)
	@echo "flow: slice outline, revision $(1)"
	@NETLIST=$(SLICE_NETLIST) OUTLINE=$$@ REVISION=$(1) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/slice/outline.tcl > $$(@D)/outline-$(1).log 2>&1 \
	  || { tail -n 20 $$(@D)/outline-$(1).log; exit 1; }
	@tail -n 1 $$(@D)/outline-$(1).log
endef

# Write the abstract and timing views, one corner a session, without the slow library's driving cells.
# They come from the routed slice. Continuous integration takes them from the placed one
# (SLICE_VIEW_STAGE=3_place), into a folder of their own.
SLICE_VIEW_STAGE ?= 6_final
slice_views = $(BUILD)/slice/$(1)/views$(if $(filter-out 6_final,$(SLICE_VIEW_STAGE)),-$(SLICE_VIEW_STAGE))
SLICE_VIEWS = $(call slice_views,$(REV))

# Views of one revision
define slice_view_rules
$(call slice_views,$(1))/cls_slice.sdc: $(call flow_results,slice,$(1))/$(SLICE_VIEW_STAGE).odb
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(call flow_results,slice,$(1))/$(SLICE_VIEW_STAGE).sdc > $$@

$(call slice_views,$(1))/cls_slice.lef $(call slice_views,$(1))/cls_slice_ss.lib \
    $(call slice_views,$(1))/cls_slice_ports.txt &: \
    $(call slice_views,$(1))/cls_slice.sdc $(call stamp,flow/views.tcl flow/common.tcl)
	@echo "flow: slice $(1) views, slow corner"
	$$(call flow_script,flow/views.tcl,$(call slice_views,$(1))/ss.log,$$(call slice_view_env,$(1)) \
	  VIEW_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" VIEW_LIB=$(call slice_views,$(1))/cls_slice_ss.lib \
	  VIEW_LEF=$(call slice_views,$(1))/cls_slice.lef VIEW_PORTS=$(call slice_views,$(1))/cls_slice_ports.txt)

# The typical view serves the top's power estimate
$(call slice_views,$(1))/cls_slice_ff.lib $(call slice_views,$(1))/cls_slice_tt.lib: \
    $(call slice_views,$(1))/cls_slice_%.lib: $(call slice_views,$(1))/cls_slice.sdc $(call stamp,flow/views.tcl flow/common.tcl)
	@echo "flow: slice $(1) views, $$* corner"
	$$(call flow_script,flow/views.tcl,$(call slice_views,$(1))/$$*.log,$$(call slice_view_env,$(1)) \
	  VIEW_LIBS="$$($$(shell echo $$* | tr a-z A-Z)_CELL_LIBS) $(MACRO_LIBS)" VIEW_LIB=$$@)
endef
slice_view_env = VIEW_DB=$(call flow_results,slice,$(1))/$(SLICE_VIEW_STAGE).odb \
  VIEW_SDC=$(call slice_views,$(1))/cls_slice.sdc PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  VIEW_PARASITICS=$(if $(filter 6_final,$(SLICE_VIEW_STAGE)),extraction,placement)

# After detailed routing, an ECO at the top trims the clock delay buffers where the levels' port
# registers drift apart. On the routed extraction, ahead of the routed repair, one on both levels
# narrows the window of the level's port registers by the flavours of their clock buffers.
FLOW_ROUTE_HOOKS_top_a = flow/top/eco_skew.tcl flow/top/slice_clock.tcl
FLOW_ROUTE_HOOKS_top_b = flow/top/eco_skew.tcl flow/top/slice_clock.tcl
$(foreach level,slice top,$(foreach rev,a b,$(eval FLOW_ECO_$(level)_$(rev) = flow/eco_clock.tcl flow/common.tcl)))

# Every stage of a revision
define slice_revision
FLOW_VARS_slice_$(1) = SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_OUTLINE=$(abspath $(call slice_outline,$(1))) FLOW_SDC=$(abspath $(SLICE_SDC))
$(call slice_outline_rule,$(1))
$(call flow_inputs,slice,$(1),$(SLICE_NETLIST),$(SLICE_SDC),$(call slice_outline,$(1)))
$(call flow_stages,slice,$(1),$(call slice_outline,$(1)) flow/slice/layer_rc.tcl,flow/scan_stitch.tcl)
$(call flow_finish,slice,$(1),flow/slice/cts_pre.tcl flow/slice/cts_post.tcl flow/slice/port_clocks.tcl)
$(call flow_placed,slice,$(1),cls_slice)
$(call flow_routed,slice,$(1),cls_slice,,,$(MACRO_LEFS))
$(call slice_view_rules,$(1))
endef
$(foreach rev,$(REVISIONS),$(eval $(call slice_revision,$(rev))))

floorplan-slice: $(call flow_results,slice,$(REV))/2_floorplan.odb
ci-place-slice: $(call flow_results,slice,$(REV))/3_place.odb
place-slice: $(SLICE_PLACE)/cls_slice.def $(SLICE_PLACE)/timing.rpt
route-slice: $(SLICE_FINAL)/cls_slice.def $(SLICE_FINAL)/timing.rpt
views-slice: $(SLICE_VIEWS)/cls_slice.lef $(SLICE_VIEWS)/cls_slice_ss.lib $(SLICE_VIEWS)/cls_slice_ff.lib \
  $(SLICE_VIEWS)/cls_slice_tt.lib

# Draw the placed and the routed slice
SLICE_LEFS = $(TECH_LEF) $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
doc/images/slice_placed.png: $(BUILD)/slice/a/place/cls_slice.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS),$@,500)

doc/images/slice_routed.png: $(BUILD)/slice/a/final/cls_slice.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS),$@,500)

doc/images/slice_b_routed.png: $(BUILD)/slice/b/final/cls_slice.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS),$@,500)

# Top
TOP_NETLIST ?= $(BUILD)/top/synth/cls_top.v
TOP_SDC ?= constraints/top_flow.sdc
top_outline = $(BUILD)/top/outline-$(1).mk
TOP_DIR = $(BUILD)/top/$(REV)
slice_view_files = $(foreach kind,.lef _ss.lib _ff.lib _ports.txt,$(call slice_views,$(1))/cls_slice$(kind))

.PHONY: place-top floorplan-top route-top

# Size the outline from the slice abstract of a revision
define top_revision
FLOW_VARS_top_$(1) = TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_OUTLINE=$(abspath $(call top_outline,$(1))) \
  FLOW_SDC=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(call slice_views,$(1))) \
  SLICE_GDS=$(abspath $(BUILD)/slice/$(1)/final/cls_slice.gds)

$(call top_outline,$(1)): $(call slice_views,$(1))/cls_slice.lef $(call slice_outline,$(1)) flow/top/outline.tcl \
    flow/top/config.mk
	@mkdir -p $$(@D)
	@echo "flow: top outline, revision $(1)"
	@SLICE_LEF=$$< SLICE_CHANNEL=$$$$(sed -n 's/^export SLICE_CHANNEL = //p' flow/top/config.mk) \
	  PORT_COLUMN=$$$$(sed -n 's/^export PORT_COLUMN = //p' flow/top/config.mk) OUTLINE=$$@ \
	  REVISION_STRIP=$$$$(sed -n 's/^export REVISION_STRIP = //p' $(call slice_outline,$(1))) \
	  PLATFORM_DIR=$(FLOW_PLATFORM_DIR) $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/top/outline.tcl \
	  > $$(@D)/outline-$(1).log 2>&1 || { tail -n 20 $$(@D)/outline-$(1).log; exit 1; }
	@tail -n 1 $$(@D)/outline-$(1).log

$(call flow_inputs,top,$(1),$(TOP_NETLIST),$(TOP_SDC),$(call top_outline,$(1)) $(call slice_view_files,$(1)))
$(call flow_stages,top,$(1),$(call top_outline,$(1)) flow/top/layer_rc.tcl,flow/scan_stitch.tcl)
$(call flow_finish,top,$(1),flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/top/slice_clock.tcl)
$(call flow_placed,top,$(1),cls_top,$(call slice_views,$(1))/cls_slice_ss.lib)

# Route the top, with the routed slice's GDS merged in six times
$(call flow_results,top,$(1))/6_final.gds: $(BUILD)/slice/$(1)/final/cls_slice.gds
$(call flow_routed,top,$(1),cls_top,$(call slice_views,$(1))/cls_slice_ss.lib,$(call slice_views,$(1))/cls_slice_ff.lib,$(call slice_views,$(1))/cls_slice.lef)

# Write the bump map, the sources of sign-off's drop analysis, from the routed top's M9 straps
signoff/top-$(1).bumps.toml: $(BUILD)/top/$(1)/final/cls_top.def flow/top/bumps.tcl
	@echo "flow: top $(1) bump map"
	@BUMP_DEF=$$< BUMP_LEFS="$(SLICE_LEFS) $(call slice_views,$(1))/cls_slice.lef" BUMP_TOML=$$@ \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/top/bumps.tcl > $(BUILD)/top/bumps-$(1).log 2>&1 \
	  || { tail -n 20 $(BUILD)/top/bumps-$(1).log; exit 1; }
	@tail -n 1 $(BUILD)/top/bumps-$(1).log
endef
$(foreach rev,$(REVISIONS),$(eval $(call top_revision,$(rev))))

floorplan-top: $(call flow_results,top,$(REV))/2_floorplan.odb
place-top: $(TOP_DIR)/place/cls_top.def $(TOP_DIR)/place/timing.rpt
route-top: $(TOP_DIR)/final/cls_top.def $(TOP_DIR)/final/timing.rpt

# Draw the routed and the placed top
doc/images/top_routed.png: $(BUILD)/top/a/final/cls_top.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS) $(call slice_views,a)/cls_slice.lef,$@,300)

doc/images/top_b_routed.png: $(BUILD)/top/b/final/cls_top.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS) $(call slice_views,b)/cls_slice.lef,$@,300)

doc/images/top_placed.png: $(BUILD)/top/a/place/cls_top.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS) $(call slice_views,a)/cls_slice.lef,$@,300)

.PHONY: place
place: place-slice views-slice place-top

# Write the top's abstract and timing views of a revision, one corner a session
top_views = $(BUILD)/top/$(1)/views
define top_view_rules
$(call top_views,$(1))/cls_top.sdc: $(call flow_results,top,$(1))/6_final.odb
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(call flow_results,top,$(1))/6_final.sdc > $$@

$(call top_views,$(1))/cls_top.lef $(call top_views,$(1))/cls_top_ss.lib &: $(call top_views,$(1))/cls_top.sdc $(call stamp,flow/views.tcl flow/common.tcl)
	@echo "flow: top $(1) views, slow corner"
	$$(call flow_script,flow/views.tcl,$(call top_views,$(1))/ss.log,$$(call top_view_env,$(1)) \
	  VIEW_LIBS="$(SS_CELL_LIBS) $(call slice_views,$(1))/cls_slice_ss.lib" \
	  VIEW_LIB=$(call top_views,$(1))/cls_top_ss.lib VIEW_LEF=$(call top_views,$(1))/cls_top.lef)

$(call top_views,$(1))/cls_top_ff.lib $(call top_views,$(1))/cls_top_tt.lib: \
    $(call top_views,$(1))/cls_top_%.lib: $(call top_views,$(1))/cls_top.sdc $(call stamp,flow/views.tcl flow/common.tcl)
	@echo "flow: top $(1) views, $$* corner"
	$$(call flow_script,flow/views.tcl,$(call top_views,$(1))/$$*.log,$$(call top_view_env,$(1)) \
	  VIEW_LIBS="$$($$(shell echo $$* | tr a-z A-Z)_CELL_LIBS) $(call slice_views,$(1))/cls_slice_$$*.lib" VIEW_LIB=$$@)
endef
top_view_env = VIEW_DB=$(call flow_results,top,$(1))/6_final.odb VIEW_SDC=$(call top_views,$(1))/cls_top.sdc \
  PLATFORM_DIR=$(FLOW_PLATFORM_DIR) VIEW_PARASITICS=extraction
$(foreach rev,$(REVISIONS),$(eval $(call top_view_rules,$(rev))))

.PHONY: views-top
views-top: $(foreach corner,ss ff tt,$(call top_views,$(REV))/cls_top_$(corner).lib) $(call top_views,$(REV))/cls_top.lef

# Gather the hand-off views of both levels of a revision: GDS, abstract, timing views at the slow, fast
# and typical corners, netlist, parasitics, the flow's constraints, each mode's constraints at both
# grades and every corner, and the sign-off reports of both grades. The views serve both grades.
HANDOFF = $(BUILD)/handoff
handoff_files = $(BUILD)/$(1)/$(3)/final/$(2).gds $(2).lef $(2)_ss.lib $(2)_ff.lib $(2)_tt.lib \
  $(BUILD)/$(1)/$(3)/final/$(2).v $(BUILD)/$(1)/$(3)/final/$(2).spef $(2).sdc

# Write a level's mode constraints for each corner: level, revision.
# The copies name the reference pins that sign-off resolved for the port budgets at that corner, in
# place of the sign-off installation's procedure, which a customer's timer lacks.
handoff_sdc = $(PYTHON) scripts/handoff_sdc.py write --body constraints/$(1).sdc \
  --modes $(addprefix constraints/$(1),_func.sdc 1000_func.sdc _shift.sdc) \
  --runs $(BUILD)/signoff/$(1)-$(2) $(BUILD)/signoff/$(1)1000-$(2) --out $(HANDOFF)/$(2)/$(1)
define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1): $(call slice_view_files,$(1)) $(call slice_views,$(1))/cls_slice_tt.lib \
    $(foreach corner,ss ff tt,$(call top_views,$(1))/cls_top_$(corner).lib) $(call top_views,$(1))/cls_top.lef \
    $(BUILD)/slice/$(1)/final/cls_slice.gds $(BUILD)/top/$(1)/final/cls_top.gds
	$(call require,$(foreach level,slice slice1000 top top1000,$(BUILD)/signoff/$(level)-$(1)/report.json))
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/slice $(HANDOFF)/$(1)/top
	cp $(addprefix $(BUILD)/slice/$(1)/final/cls_slice.,gds v spef) $(HANDOFF)/$(1)/slice/
	cp $(call slice_views,$(1))/cls_slice.lef $(foreach corner,ss ff tt,$(call slice_views,$(1))/cls_slice_$(corner).lib) \
	  $(call slice_views,$(1))/cls_slice.sdc $(HANDOFF)/$(1)/slice/
	cp $(BUILD)/signoff/slice-$(1)/report.json $(HANDOFF)/$(1)/slice/signoff_report.json
	cp $(BUILD)/signoff/slice1000-$(1)/report.json $(HANDOFF)/$(1)/slice/signoff_report_1000.json
	cp $(addprefix $(BUILD)/top/$(1)/final/cls_top.,gds v spef) $(HANDOFF)/$(1)/top/
	cp $(call top_views,$(1))/cls_top.lef $(foreach corner,ss ff tt,$(call top_views,$(1))/cls_top_$(corner).lib) \
	  $(call top_views,$(1))/cls_top.sdc $(HANDOFF)/$(1)/top/
	cp $(BUILD)/signoff/top-$(1)/report.json $(HANDOFF)/$(1)/top/signoff_report.json
	cp $(BUILD)/signoff/top1000-$(1)/report.json $(HANDOFF)/$(1)/top/signoff_report_1000.json
	cp constraints/common.sdc $(HANDOFF)/$(1)/slice/
	$(call handoff_sdc,slice,$(1))
	cp constraints/common.sdc $(HANDOFF)/$(1)/top/
	$(call handoff_sdc,top,$(1))
	@echo "flow: hand-off views of revision $(1) in $(HANDOFF)/$(1)"
endef
$(foreach rev,$(REVISIONS),$(eval $(call handoff_revision,$(rev))))

.PHONY: handoff
handoff: handoff-a handoff-b check-pins
	cp $(PINS_DIR)/slice.txt $(HANDOFF)/pins_slice_b_against_a.txt
	cp $(PINS_DIR)/top.txt $(HANDOFF)/pins_top_b_against_a.txt
