# Layout flow

FLOW_THREADS ?= 8
SLICE_NETLIST ?= $(BUILD)/slice/synth/cls_slice.v
SLICE_SDC ?= constraints/slice_flow.sdc
FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Free the scan flops from the platform's dont-use list, so that repair may size them
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Find the results of a level ($1) and revision ($2)
flow_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/$(2)

# Run steps of the flow for a level ($1) and revision ($2)
flow_make = $(if $(PNR_EXE),,$(error PNR_EXE is not set))$(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=$(2) \
  WORK_HOME=$(abspath $(BUILD))/$(1)/flow FLOW_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 \
  PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' $(FLOW_VARS_$(1))

# Run one stage: level, revision, stage, previous stage, hooks, flow steps
define flow_stage
$(call flow_results,$(1),$(2))/$(3).odb: $(call flow_results,$(1),$(2))/$(4).odb $(5)
	@echo "flow: $(1) $(2), $(3)"
	@$$(call flow_make,$(1),$(2)) $(6)
endef

# Copy the netlist and write a constraint file that sources the project's own, so that its relative
# sources resolve: level, revision, netlist, constraints, other inputs of the first step
define flow_inputs
$(call flow_results,$(1),$(2))/1_2_yosys.v: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(call flow_results,$(1),$(2))/1_2_yosys.sdc: $(4)
	@mkdir -p $$(@D)
	echo "source $(abspath $(4))" > $$@

$(call flow_results,$(1),$(2))/1_synth.odb: $(call flow_results,$(1),$(2))/1_2_yosys.v \
    $(call flow_results,$(1),$(2))/1_2_yosys.sdc $(5)
	@$$(call flow_make,$(1),$(2)) do-1_synth
endef

# Export the placed layout, netlist and timing report: level, revision, design, extra timing libraries
define flow_placed
$(BUILD)/$(1)/place/$(3).def $(BUILD)/$(1)/place/$(3).v $(BUILD)/$(1)/place/$(3).odb &: \
    $(call flow_results,$(1),$(2))/3_place.odb flow/export.tcl
	@mkdir -p $(BUILD)/$(1)/place
	cp $(call flow_results,$(1),$(2))/3_place.odb $(BUILD)/$(1)/place/$(3).odb
	$$(call flow_script,flow/export.tcl,$(BUILD)/$(1)/place/export.log, \
	  EXPORT_DB=$(call flow_results,$(1),$(2))/3_place.odb EXPORT_DEF=$(BUILD)/$(1)/place/$(3).def \
	  EXPORT_VERILOG=$(BUILD)/$(1)/place/$(3).v)

$(BUILD)/$(1)/place/timing.rpt: $(call flow_results,$(1),$(2))/3_place.odb flow/report_paths.tcl flow/common.tcl
	$$(call flow_timing,$(1),$(call flow_results,$(1),$(2))/3_place.odb,$(call flow_results,$(1),$(2))/3_place.sdc,$$@,$(4))
endef

FLOW_CHECKS = flow/checks.tcl flow/common.tcl

# Export the routed layout, netlist and timing reports: level, revision, design, extra timing libraries
# of the slow and the fast corner
define flow_routed
$(BUILD)/$(1)/final/$(3).def $(BUILD)/$(1)/final/$(3).gds $(BUILD)/$(1)/final/$(3).v \
    $(BUILD)/$(1)/final/$(3).odb $(BUILD)/$(1)/final/$(3).sdc $(BUILD)/$(1)/final/$(3).spef &: \
    $(call flow_results,$(1),$(2))/6_final.gds
	@mkdir -p $(BUILD)/$(1)/final
	$$(foreach kind,def v odb sdc spef,cp $(call flow_results,$(1),$(2))/6_final.$$(kind) $(BUILD)/$(1)/final/$(3).$$(kind) &&) true
	klayout -zz -rd source=$(call flow_results,$(1),$(2))/6_final.gds -rd target=$(BUILD)/$(1)/final/$(3).gds \
	  -r flow/gds_copy.py
	cp $(BUILD)/$(1)/flow/reports/asap7/$(1)/$(2)/scan_chains.txt $(BUILD)/$(1)/final/scan_chains.txt

$(BUILD)/$(1)/final/timing.rpt: $(BUILD)/$(1)/final/$(3).odb flow/report_routed.tcl $(wildcard constraints/*.sdc)
	$$(call routed_timing,$(1),$$<,$$@,func,slow,$(SS_CELL_LIBS) $(MACRO_LIBS) $(4))
	$$(call routed_timing,$(1),$$<,$$@,func,fast,$(FF_CELL_LIBS) $(MACRO_LIBS) $(5))
	$$(call routed_timing,$(1),$$<,$$@,shift,slow,$(SS_CELL_LIBS) $(MACRO_LIBS) $(4))
	$$(call routed_timing,$(1),$$<,$$@,shift,fast,$(FF_CELL_LIBS) $(MACRO_LIBS) $(5))
	@cat $$@.func-slow $$@.func-fast $$@.shift-slow $$@.shift-fast > $$@
	@cat $$@
endef

# Report routed timing of one mode and corner: level, database, report, mode, corner, libraries
define routed_timing
	@echo "flow: $(1) routed timing, $(4) mode, $(5) corner"
	$(call flow_script,flow/report_routed.tcl,$(3).$(4)-$(5).log,REPORT_DB=$(2) \
	  REPORT_SDC=constraints/$(1)_$(4).sdc REPORT=$(3).$(4)-$(5) REPORT_MODE=$(4) REPORT_CORNER=$(5) \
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
$(call flow_stage,$(1),$(2),4_cts,3_place,$(3) flow/cts_repair.tcl,do-4_1_cts do-4_cts)
$(call flow_stage,$(1),$(2),5_1_grt,4_cts,,do-5_1_grt)
$(call flow_stage,$(1),$(2),5_route,5_1_grt,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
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

# Slice
SLICE_A = $(call flow_results,slice,a)
SLICE_OUTLINE = $(BUILD)/slice/outline.mk
FLOW_VARS_slice = SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) SLICE_OUTLINE=$(abspath $(SLICE_OUTLINE)) \
  FLOW_SDC=$(abspath $(SLICE_SDC))

.PHONY: place-slice floorplan-slice ci-place-slice views-slice route-slice

# Size the outline from the netlist
$(SLICE_OUTLINE): $(SLICE_NETLIST) flow/slice/outline.tcl
	@mkdir -p $(@D)
	@echo "flow: slice outline"
	@NETLIST=$(SLICE_NETLIST) OUTLINE=$@ PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/slice/outline.tcl > $(@D)/outline.log 2>&1 \
	  || { tail -n 20 $(@D)/outline.log; exit 1; }
	@tail -n 1 $(@D)/outline.log

$(eval $(call flow_inputs,slice,a,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_OUTLINE)))
$(eval $(call flow_stages,slice,a,$(SLICE_OUTLINE) flow/slice/layer_rc.tcl,flow/scan_stitch.tcl))

$(eval $(call flow_finish,slice,a,flow/slice/cts_pre.tcl flow/slice/cts_post.tcl))

floorplan-slice: $(SLICE_A)/2_floorplan.odb
ci-place-slice: $(SLICE_A)/3_place.odb

# Place the slice
SLICE_PLACE = $(BUILD)/slice/place
place-slice: $(SLICE_PLACE)/cls_slice.def $(SLICE_PLACE)/timing.rpt

$(eval $(call flow_placed,slice,a,cls_slice))

# Route the slice
route-slice: $(BUILD)/slice/final/cls_slice.def $(BUILD)/slice/final/timing.rpt

$(eval $(call flow_routed,slice,a,cls_slice))

# Write the abstract and timing views, one corner a session, without the slow library's driving cells.
# They come from the routed slice. Continuous integration takes them from the placed one
# (SLICE_VIEW_STAGE=3_place), into a folder of their own.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEWS = $(BUILD)/slice/views$(if $(filter-out 6_final,$(SLICE_VIEW_STAGE)),-$(SLICE_VIEW_STAGE))
SLICE_VIEW_DB = $(SLICE_A)/$(SLICE_VIEW_STAGE).odb
slice_view_env = VIEW_DB=$(SLICE_VIEW_DB) VIEW_SDC=$(SLICE_VIEWS)/cls_slice.sdc PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  VIEW_PARASITICS=$(if $(filter 6_final,$(SLICE_VIEW_STAGE)),extraction,placement)
views-slice: $(SLICE_VIEWS)/cls_slice.lef $(SLICE_VIEWS)/cls_slice_ss.lib $(SLICE_VIEWS)/cls_slice_ff.lib \
  $(SLICE_VIEWS)/cls_slice_tt.lib

$(SLICE_VIEWS)/cls_slice.sdc: $(SLICE_VIEW_DB)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SLICE_A)/$(SLICE_VIEW_STAGE).sdc > $@

$(SLICE_VIEWS)/cls_slice.lef $(SLICE_VIEWS)/cls_slice_ss.lib &: $(SLICE_VIEWS)/cls_slice.sdc flow/slice/views.tcl
	@echo "flow: slice views, slow corner"
	$(call flow_script,flow/slice/views.tcl,$(SLICE_VIEWS)/ss.log,$(slice_view_env) \
	  VIEW_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" VIEW_LIB=$(SLICE_VIEWS)/cls_slice_ss.lib \
	  VIEW_LEF=$(SLICE_VIEWS)/cls_slice.lef)

# The typical view serves the top's power estimate
$(SLICE_VIEWS)/cls_slice_ff.lib $(SLICE_VIEWS)/cls_slice_tt.lib: $(SLICE_VIEWS)/cls_slice_%.lib: \
    $(SLICE_VIEWS)/cls_slice.sdc flow/slice/views.tcl
	@echo "flow: slice views, $* corner"
	$(call flow_script,flow/slice/views.tcl,$(SLICE_VIEWS)/$*.log,$(slice_view_env) \
	  VIEW_LIBS="$($(shell echo $* | tr a-z A-Z)_CELL_LIBS) $(MACRO_LIBS)" VIEW_LIB=$@)

# Draw the placed slice
SLICE_LEFS = $(TECH_LEF) $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
doc/images/slice_placed.png: $(SLICE_PLACE)/cls_slice.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS),$@,500)

# Draw the routed slice
doc/images/slice_routed.png: $(BUILD)/slice/final/cls_slice.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS),$@,500)

# Top
TOP_NETLIST ?= $(BUILD)/top/synth/cls_top.v
TOP_SDC ?= constraints/top_flow.sdc
TOP_A = $(call flow_results,top,a)
TOP_OUTLINE = $(BUILD)/top/outline.mk
SLICE_VIEW_FILES = $(SLICE_VIEWS)/cls_slice.lef $(SLICE_VIEWS)/cls_slice_ss.lib $(SLICE_VIEWS)/cls_slice_ff.lib
FLOW_VARS_top = TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_OUTLINE=$(abspath $(TOP_OUTLINE)) \
  FLOW_SDC=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  SLICE_GDS=$(abspath $(BUILD)/slice/final/cls_slice.gds)

.PHONY: place-top floorplan-top

# Size the outline from the slice abstract
$(TOP_OUTLINE): $(SLICE_VIEWS)/cls_slice.lef flow/top/outline.tcl flow/top/config.mk
	@mkdir -p $(@D)
	@echo "flow: top outline"
	@SLICE_LEF=$< SLICE_CHANNEL=$$(sed -n 's/^export SLICE_CHANNEL = //p' flow/top/config.mk) \
	  PORT_COLUMN=$$(sed -n 's/^export PORT_COLUMN = //p' flow/top/config.mk) OUTLINE=$@ \
	  PLATFORM_DIR=$(FLOW_PLATFORM_DIR) $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/top/outline.tcl \
	  > $(@D)/outline.log 2>&1 || { tail -n 20 $(@D)/outline.log; exit 1; }
	@tail -n 1 $(@D)/outline.log

$(eval $(call flow_inputs,top,a,$(TOP_NETLIST),$(TOP_SDC),$(TOP_OUTLINE) $(SLICE_VIEW_FILES)))
$(eval $(call flow_stages,top,a,$(TOP_OUTLINE) flow/top/layer_rc.tcl,flow/scan_stitch.tcl))
$(eval $(call flow_finish,top,a,flow/top/cts_pre.tcl flow/top/cts_post.tcl))

floorplan-top: $(TOP_A)/2_floorplan.odb
place-top: $(BUILD)/top/place/cls_top.def $(BUILD)/top/place/timing.rpt

$(eval $(call flow_placed,top,a,cls_top,$(SLICE_VIEWS)/cls_slice_ss.lib))

# Route the top, with the routed slice's GDS merged in six times
.PHONY: route-top
route-top: $(BUILD)/top/final/cls_top.def $(BUILD)/top/final/timing.rpt

$(TOP_A)/6_final.gds: $(BUILD)/slice/final/cls_slice.gds
$(eval $(call flow_routed,top,a,cls_top,$(SLICE_VIEWS)/cls_slice_ss.lib,$(SLICE_VIEWS)/cls_slice_ff.lib))

# Write the bump map, the sources of sign-off's drop analysis, from the routed top's M9 straps
signoff/top.bumps.toml: $(BUILD)/top/final/cls_top.def flow/top/bumps.tcl
	@echo "flow: top bump map"
	@BUMP_DEF=$< BUMP_LEFS="$(SLICE_LEFS) $(SLICE_VIEWS)/cls_slice.lef" BUMP_TOML=$@ \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/top/bumps.tcl > $(BUILD)/top/bumps.log 2>&1 \
	  || { tail -n 20 $(BUILD)/top/bumps.log; exit 1; }
	@tail -n 1 $(BUILD)/top/bumps.log

# Draw the routed top
doc/images/top_routed.png: $(BUILD)/top/final/cls_top.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS) $(SLICE_VIEWS)/cls_slice.lef,$@,300)

# Draw the placed top
doc/images/top_placed.png: $(BUILD)/top/place/cls_top.def flow/image.tcl
	$(call flow_image,$<,$(SLICE_LEFS) $(SLICE_VIEWS)/cls_slice.lef,$@,300)

.PHONY: place
place: place-slice views-slice place-top
