# Project checks

.PHONY: check check-floorplan ci-layout
check: check-floorplan

# The slice's flow through placement, which stops on constraint gaps, illegal macros and open
# supplies, then the floorplan check of its result
ci-layout: ci-place-slice check-floorplan check-taps check-taps-broken

# Check the placed slice against the floorplan and scan targets
CHECK_SLICE_DEF ?= $(BUILD)/slice/$(REV)/place/cls_slice.def
check-floorplan: $(CHECK_SLICE_DEF)
	@echo "check: floorplan and scan of $(CHECK_SLICE_DEF)"
	@CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_LEFS="$(SLICE_LEFS)" CHECK_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" \
	  CHECK_CONFIG="flow/common.mk flow/slice/config.mk $(SLICE_OUTLINE)" CHECK_REVISION=$(REV) openroad -exit -no_splash -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|Floorplan check)|Error' $(BUILD)/check_floorplan.log; exit $$status

# Check that every row segment holding a cell has a well tap, and that no cell lies farther from
# one than the tap distance of flow/taps.tcl: level, DEF, LEFs
TAP_REACH = 25
define check_taps
	@echo "check: well taps of $(2)"
	$(call require,$(2))
	@CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_TAP_REACH=$(TAP_REACH) CHECK_TAP_CELL=TAPCELL_ASAP7_75t_* \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_taps.tcl > $(BUILD)/check_taps_$(1).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Tap check)|Error' $(BUILD)/check_taps_$(1).log; \
	  [ $$status -eq 0 ] && grep -q '^Tap check: PASS' $(BUILD)/check_taps_$(1).log
endef

# Remove the taps of the narrowest row segment that holds a cell, to see the check fail
TAPS_BROKEN_DEF = $(BUILD)/checks/taps/broken.def
$(TAPS_BROKEN_DEF): $(CHECK_SLICE_DEF) scripts/break_taps.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/break_taps.py $< $@

.PHONY: check-taps check-taps-broken check-taps-routed
check: check-taps check-taps-routed
check-taps: $(CHECK_SLICE_DEF)
	$(call check_taps,slice_placed,$(CHECK_SLICE_DEF),$(SLICE_LEFS))

check-taps-routed:
	$(call check_taps,slice_routed,$(BUILD)/slice/$(REV)/final/cls_slice.def,$(SLICE_LEFS))
	$(call check_taps,top_routed,$(BUILD)/top/$(REV)/final/cls_top.def,$(SLICE_LEFS) $(SLICE_VIEWS)/cls_slice.lef)

check-taps-broken: $(TAPS_BROKEN_DEF)
	@echo "check: well taps of $<, which must fail"
	@CHECK_DEF=$< CHECK_LEFS="$(SLICE_LEFS)" CHECK_TAP_REACH=$(TAP_REACH) CHECK_TAP_CELL=TAPCELL_ASAP7_75t_* \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_taps.tcl > $(BUILD)/check_taps_broken.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Tap check)|Error' $(BUILD)/check_taps_broken.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL tapped segments' $(BUILD)/check_taps_broken.log; then \
	    echo "PASS the tap check fails on a segment without taps"; \
	  else echo "FAIL the tap check did not report the segment without taps"; exit 1; fi

# Compare revision B's pins against A's at both levels, on the routed layouts.
# PINS_BREAK=1 moves one west pin of the slice's B by a track, and the check must then fail.
PINS_DIR = $(CHECK_DIR)/pins
PINS_BREAK ?=
define compare_pins
	@echo "check: pins of $(1) B against A"
	$(call require,$(BUILD)/$(1)/a/final/$(2).def $(BUILD)/$(1)/b/final/$(2).def $(call slice_outline,b))
	@mkdir -p $(PINS_DIR)
	$(if $(PINS_BREAK),@sed -E '/^ +- hdr_data\[5\] \+ NET/{n;n;n;s/(PLACED|FIXED) \( ([0-9]+) ([0-9]+) \)/\1 ( \2 999 )/}' \
	  $(BUILD)/$(1)/b/final/$(2).def > $(PINS_DIR)/$(1)_b_broken.def)
	@$(PYTHON) scripts/compare_pins.py --a $(BUILD)/$(1)/a/final/$(2).def \
	  --b $(if $(PINS_BREAK),$(PINS_DIR)/$(1)_b_broken.def,$(BUILD)/$(1)/b/final/$(2).def) \
	  --strip $$(sed -n 's/^export REVISION_STRIP = //p' $(call slice_outline,b)) --report $(PINS_DIR)/$(1).txt
endef

.PHONY: check-pins
check: check-pins
check-pins:
	$(call compare_pins,slice,cls_slice)
	$(call compare_pins,top,cls_top)

# Checks that sign-off does not make
.PHONY: check-scan-slice check-scan-top check-xprop check-xprop-slice check-xprop-top check-cells check-clocks \
  check-clocks-top
check: check-scan-slice check-scan-top check-xprop check-cells check-clocks check-clocks-top

CHECK_DIR = $(BUILD)/checks
CHECK_THREADS ?= $(THREADS)

# Stop when an input is missing. The checks never name the flow's files as prerequisites, so that
# they judge what exists and never start a layout run.
require = @for file in $(1); do [ -f $$file ] || { echo "FAIL missing input $$file"; exit 1; }; done

# Cell models for gate-level runs: the platform's own for RVT, and models generated from the
# Liberty functions for LVT and SLVT, which the platform does not ship
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
GENERATED_MODELS = $(CHECK_DIR)/models/asap7_lvt_slvt.v
GATE_MODELS = $(foreach lib,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(lib).v) $(CELL_MODEL_DIR)/empty.v $(GENERATED_MODELS)
CELL_LEFS = $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(GENERATED_MODELS): scripts/liberty_models.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/liberty_models.py --liberty $(call asap7_libs,TT,LVT SLVT) \
	  --lef $(filter-out %_R_1x_220121a.lef,$(CELL_LEFS)) -o $@ | tail -n 1

# Scan shift through every chain
# SCAN_BREAK=chain moves one scan input onto another chain, SCAN_BREAK=gate ties one clock gate's
# test enable low, each in a copy of the netlist, and the check must then fail.
SCAN_SLICE_NETLIST ?= $(BUILD)/slice/$(REV)/final/cls_slice.v
SCAN_SLICE_CHAINS ?= $(BUILD)/slice/$(REV)/final/scan_chains.txt
SCAN_TOP_NETLIST ?= $(BUILD)/top/$(REV)/final/cls_top.v
SCAN_BREAK ?=

# Top chains 0 to 2 run on core_clk and 3 on pclk, and slice n holds chains 8n+4 to 8n+11
SCAN_TOP_PLAN = --expect 0-2:core_clk 3:pclk 4-51:core_clk --within 4-11:u_slice_0 12-19:u_slice_1 \
  20-27:u_slice_2 28-35:u_slice_3 36-43:u_slice_4 44-51:u_slice_5

# Usage: $(call scan_check,level,top,chains,netlists,planned clocks and blocks of the chains)
define scan_check
	@echo "check: scan shift of $(2) in $(firstword $(4))$(if $(SCAN_BREAK), with a broken $(SCAN_BREAK))"
	@rm -rf $(CHECK_DIR)/scan-$(1) && mkdir -p $(CHECK_DIR)/scan-$(1)
	$(if $(SCAN_BREAK),@$(PYTHON) scripts/check_scan.py break --break $(SCAN_BREAK) --netlist $(4) --top $(2) \
	  --liberty $(SS_CELL_LIBS) $(MACRO_LIBS) --lef $(CELL_LEFS) --out $(CHECK_DIR)/scan-$(1) \
	  --output $(CHECK_DIR)/scan-$(1)/broken.v)
	@$(PYTHON) scripts/check_scan.py prepare \
	  --netlist $(if $(SCAN_BREAK),$(CHECK_DIR)/scan-$(1)/broken.v $(wordlist 2,9,$(4)),$(4)) --top $(2) \
	  --chains $(3) --liberty $(SS_CELL_LIBS) $(MACRO_LIBS) --lef $(CELL_LEFS) --out $(CHECK_DIR)/scan-$(1) $(5)
	@echo "check: shifting in the simulator, log in $(CHECK_DIR)/scan-$(1)/sim.log"
	@$(call sim_gates,scan_shift_tb,$(GATE_MODELS),$(CHECK_DIR)/scan-$(1),$(MACRO_SIM_MODELS) \
	  $(if $(SCAN_BREAK),$(CHECK_DIR)/scan-$(1)/broken.v $(wordlist 2,9,$(4)),$(4)) \
	  $(CHECK_DIR)/scan-$(1)/scan_shift_tb.sv +scan_shift) > $(CHECK_DIR)/scan-$(1)/sim.log 2>&1; \
	  $(PYTHON) scripts/check_scan.py judge --out $(CHECK_DIR)/scan-$(1) --log $(CHECK_DIR)/scan-$(1)/sim.log \
	  --sim-status $$?
endef

check-scan-slice: $(GENERATED_MODELS)
	$(call require,$(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS))
	$(call scan_check,slice,cls_slice,8,$(SCAN_SLICE_NETLIST),--expect 0-7:core_clk --chain-file $(SCAN_SLICE_CHAINS))

check-scan-top: $(GENERATED_MODELS)
	$(call require,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
	$(call scan_check,top,cls_top,52,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_PLAN))

# Four-state RTL from X: no control output unknown after reset
# XPROP_BREAK=1 runs both levels with the reset of the result's pending flag removed, and the check
# must then fail.
XPROP_BREAK ?=
XPROP_BROKEN = $(CHECK_DIR)/xprop/broken/cls_result.sv
xprop_rtl = $(if $(XPROP_BREAK),$(patsubst rtl/cls_result.sv,$(XPROP_BROKEN),$(1)),$(1))

$(XPROP_BROKEN): rtl/cls_result.sv
	@mkdir -p $(@D)
	@sed "0,/pending <= 1'b0;/{//d}" $< > $@
	@! cmp -s $< $@ || { echo "check: the patch of $< matched nothing"; rm -f $@; exit 1; }
	@echo "check: $@ is $< without the reset of pending"

# Usage: $(call xprop_check,level,bench,files)
define xprop_check
	@mkdir -p $(CHECK_DIR)/xprop/$(1)
	@echo "check: four-state $(1), log in $(CHECK_DIR)/xprop/$(1)/sim.log"
	@$(call sim_four_state,$(2),$(3) scripts/xprop_pkg.sv scripts/$(2).sv,$(CHECK_DIR)/xprop/$(1)) \
	  > $(CHECK_DIR)/xprop/$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(xprop:|PASS|FAIL|ERROR)' $(CHECK_DIR)/xprop/$(1)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS xprop' $(CHECK_DIR)/xprop/$(1)/sim.log \
	  || { echo "Four-state check: FAIL, $(1) (simulator exit $$status)"; exit 1; }
endef

check-xprop: check-xprop-slice check-xprop-top
	@echo "Four-state check: PASS, slice and top"

check-xprop-slice: $(if $(XPROP_BREAK),$(XPROP_BROKEN))
	$(call xprop_check,slice,xprop_slice_tb,$(call xprop_rtl,$(SLICE_SIM_RTL)) $(MACRO_SIM_MODELS))

check-xprop-top: $(if $(XPROP_BREAK),$(XPROP_BROKEN))
	$(call xprop_check,top,xprop_top_tb,$(call xprop_rtl,$(TOP_SIM_RTL)) $(MACRO_SIM_MODELS))

# Cell counts, SLVT share and slice utilization as placed
# The counts are held within 10% of the corrected plan: 7,600 cells a slice, the top's own estimate of
# 13,000 and 60,000 for the design.
# CELLS_BREAK=slvt counts a copy of the slice with every RVT cell swapped for its SLVT twin, and
# CELLS_BREAK=unit a copy without the cells of u_exact_match. The check must then fail.
CELLS_SLICE_DEF ?= $(BUILD)/slice/$(REV)/place/cls_slice.def
CELLS_SLICE_NETLIST ?= $(BUILD)/slice/$(REV)/place/cls_slice.v
CELLS_TOP_DEF ?= $(BUILD)/top/$(REV)/place/cls_top.def
CELLS_BREAK ?=
CELLS_BREAK_UNIT ?= u_exact_match
CELLS_REVISION ?= $(REV)
CELLS_UTILIZATION_a = 50
CELLS_UTILIZATION_b = 55
CELLS_SLICE_BROKEN = $(CHECK_DIR)/cells/broken/cls_slice.def
CELLS_SLICE_COUNTED = $(if $(CELLS_BREAK),$(CELLS_SLICE_BROKEN),$(CELLS_SLICE_DEF))

check-cells:
	$(call require,$(CELLS_SLICE_DEF) $(CELLS_TOP_DEF) $(SLICE_VIEWS)/cls_slice.lef \
	  $(if $(filter unit,$(CELLS_BREAK)),$(CELLS_SLICE_NETLIST)))
	$(if $(filter-out slvt unit,$(CELLS_BREAK)),@echo "FAIL CELLS_BREAK takes slvt or unit"; exit 1)
	$(if $(CELLS_BREAK),@mkdir -p $(dir $(CELLS_SLICE_BROKEN)))
	$(if $(filter slvt,$(CELLS_BREAK)),@sed 's/\(_ASAP7_75t\)_R /\1_SL /' $(CELLS_SLICE_DEF) > $(CELLS_SLICE_BROKEN) && \
	  ! cmp -s $(CELLS_SLICE_DEF) $(CELLS_SLICE_BROKEN))
	$(if $(filter unit,$(CELLS_BREAK)),@$(PYTHON) scripts/break_unit.py --liberty $(SS_CELL_LIBS) \
	  --macro-liberty $(MACRO_LIBS) --netlist $(CELLS_SLICE_NETLIST) --unit $(CELLS_BREAK_UNIT) \
	  $(CELLS_SLICE_DEF) $(CELLS_SLICE_BROKEN))
	@echo "check: cells of $(CELLS_SLICE_COUNTED) and $(CELLS_TOP_DEF)"
	@$(PYTHON) scripts/check_cells.py --liberty $(SS_CELL_LIBS) --macro-liberty $(MACRO_LIBS) \
	  --lef $(SLICE_LEFS) $(SLICE_VIEWS)/cls_slice.lef --slice $(CELLS_SLICE_COUNTED) \
	  --top $(CELLS_TOP_DEF) --estimates 7600 13000 60000 --tolerance 10 --srams 54 --slvt-max 35 \
	  --utilization $(CELLS_UTILIZATION_$(CELLS_REVISION)) 5

# Clock skew at port registers and insertion delay, from the routed database
# Insertion may reach the plan's 250 ps and 50 ps of margin, and is judged at the slow corner only.
# Less is allowed, since the top takes the slice's insertion from its timing view.
# CLOCKS_BREAK=1 moves one port register's clock pin onto the clock port's net before timing, and
# the check must then fail.
CLOCKS_BREAK ?=
CLOCKS_SKEW_PS = 30
CLOCKS_INSERTION_MAX_PS = 300
CLOCKS_SLICE_RESULTS ?= $(call flow_results,slice,$(REV))
CLOCKS_TOP_RESULTS ?= $(call flow_results,top,$(REV))

# Usage: $(call clock_check,level,results,corner,libraries,insertion limit,extra LEFs,corner of the
# Liberty names), in a recipe line that starts with status=0 and ends with exit $$status
# The flow's constraints name the slow library in their driving cells, so each corner gets a copy
# that names its own.
define clock_check
  echo "check: clocks of $(1) at the $(3) corner, log in $(CHECK_DIR)/clocks/$(1)_$(3).log"; \
  sed 's/_SS_nldm_/_$(7)_nldm_/g' $(2)/6_final.sdc > $(CHECK_DIR)/clocks/$(1)_$(3).sdc; \
  CHECK_LEFS="$(SLICE_LEFS) $(6)" CHECK_LIBS="$(4)" CHECK_DEF=$(2)/6_final.def \
    CHECK_SDC=$(CHECK_DIR)/clocks/$(1)_$(3).sdc \
    CHECK_SPEF=$(2)/6_final.spef CHECK_CLOCK=core_clk CHECK_BLOCKS=cls_slice CHECK_CORNER=$(3) \
    CHECK_BREAK=$(CLOCKS_BREAK) CHECK_SKEW_PS=$(CLOCKS_SKEW_PS) CHECK_INSERTION_MAX_PS=$(strip $(5)) \
    openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/check_clocks.tcl \
    > $(CHECK_DIR)/clocks/$(1)_$(3).log 2>&1 || status=1; \
  grep -E '^(clocks:|PASS|FAIL|Clock check)|Error' $(CHECK_DIR)/clocks/$(1)_$(3).log;
endef

check-clocks:
	$(call require,$(addprefix $(CLOCKS_SLICE_RESULTS)/6_final.,def sdc spef))
	@mkdir -p $(CHECK_DIR)/clocks
	@status=0; \
	$(call clock_check,slice,$(CLOCKS_SLICE_RESULTS),slow,$(SS_CELL_LIBS) $(MACRO_LIBS), \
	  $(CLOCKS_INSERTION_MAX_PS),,SS) \
	$(call clock_check,slice,$(CLOCKS_SLICE_RESULTS),fast,$(FF_CELL_LIBS) $(MACRO_LIBS),,,FF) \
	exit $$status

# At the top only the skew of the top's own port registers is judged, since no insertion limit is set
# for them and the slices' registers lie behind their abstracts.
check-clocks-top:
	$(call require,$(addprefix $(CLOCKS_TOP_RESULTS)/6_final.,def sdc spef) $(call slice_view_files,$(REV)))
	@mkdir -p $(CHECK_DIR)/clocks
	@status=0; \
	$(call clock_check,top,$(CLOCKS_TOP_RESULTS),slow,$(SS_CELL_LIBS) $(MACRO_LIBS) \
	  $(SLICE_VIEWS)/cls_slice_ss.lib,,$(SLICE_VIEWS)/cls_slice.lef,SS) \
	$(call clock_check,top,$(CLOCKS_TOP_RESULTS),fast,$(FF_CELL_LIBS) $(MACRO_LIBS) \
	  $(SLICE_VIEWS)/cls_slice_ff.lib,,$(SLICE_VIEWS)/cls_slice.lef,FF) \
	exit $$status

# Flat timing across the hierarchy: the top's and the six slices' routed netlists and parasitics as
# sign-off wrote them, each mode at the slow and fast corner, against both levels' sign-off slacks
# and 40 ps of skew between the levels' port registers. FLAT_GRADE=1000 times the functional mode at
# grade 1000, on that grade's sign-off runs; shift mode is the same at both grades.
# FLAT_BREAK=spef leaves out one slice's parasitics, and the check must then fail.
.PHONY: check-flat-timing check-flat-timing-1000
FLAT_GRADE ?=
FLAT_TOP_DIR ?= $(BUILD)/signoff/top$(FLAT_GRADE)-$(REV)
FLAT_SLICE_DIR ?= $(BUILD)/signoff/slice$(FLAT_GRADE)-$(REV)
FLAT_DIR = $(CHECK_DIR)/flat$(FLAT_GRADE)
FLAT_SKEW_PS = 40
FLAT_BREAK ?=
FLAT_LIBS_SS = $(SS_CELL_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF = $(FF_CELL_LIBS) $(MACRO_LIBS)
check: check-flat-timing check-flat-timing-1000

# Usage: $(call flat_check,mode,corner), in a recipe line that starts with status=0
define flat_check
  echo "check: flat timing, $(1) mode, $(2) corner, log in $(FLAT_DIR)/$(1)_$(2).log"; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
    FLAT_SDC=constraints/top$(if $(filter func,$(1)),$(FLAT_GRADE))_$(1).sdc \
    FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/layout/final.v FLAT_SLICE_NETLIST=$(FLAT_SLICE_DIR)/layout/final.v \
    FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$(2).spef FLAT_SLICE_SPEF=$(FLAT_SLICE_DIR)/parasitics/$(2).spef \
    FLAT_TOP_REPORT=$(FLAT_TOP_DIR)/report.json FLAT_SLICE_REPORT=$(FLAT_SLICE_DIR)/report.json \
    FLAT_SKIP=$(if $(FLAT_BREAK),u_slice_3) FLAT_SKEW_PS=$(FLAT_SKEW_PS) \
    sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
    > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || status=1; \
  grep -E '^(flat:|PASS|FAIL|Flat timing)|Error' $(FLAT_DIR)/$(1)_$(2).log;
endef

check-flat-timing:
	$(call require,$(addprefix $(FLAT_TOP_DIR)/,report.json layout/final.v parasitics/SS.spef parasitics/FF.spef) \
	  $(addprefix $(FLAT_SLICE_DIR)/,report.json layout/final.v parasitics/SS.spef parasitics/FF.spef))
	@mkdir -p $(FLAT_DIR)
	@echo "check: flat timing of grade $(or $(FLAT_GRADE),900) on $(FLAT_TOP_DIR) and $(FLAT_SLICE_DIR)"
	@status=0; \
	$(call flat_check,func,SS) \
	$(call flat_check,func,FF) \
	$(call flat_check,shift,SS) \
	$(call flat_check,shift,FF) \
	if [ $$status -eq 0 ]; then echo "Flat timing, grade $(or $(FLAT_GRADE),900): PASS"; \
	else echo "Flat timing, grade $(or $(FLAT_GRADE),900): FAIL"; fi; exit $$status

check-flat-timing-1000:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_GRADE=1000

# Hold buffers of the routed layouts by class, with the skew, requirement and buffer delay of the
# hold paths through each class at the fast corner
.PHONY: hold-classes hold-classes-slice hold-classes-top
hold-classes: hold-classes-slice hold-classes-top

# Usage: $(call hold_classes,level,LEFs,fast libraries,slow libraries)
define hold_classes
	$(call require,$(addprefix $(BUILD)/$(1)/$(REV)/final/cls_$(1).,def spef) $(filter $(BUILD)/%,$(2) $(3) $(4)))
	@mkdir -p $(CHECK_DIR)
	@echo "check: hold buffers of $(1) $(REV) by class, log in $(CHECK_DIR)/hold-classes-$(1)-$(REV).log"
	@CHECK_LEVEL=$(1) CHECK_REVISION=$(REV) CHECK_LEFS="$(2)" CHECK_FAST_LIBS="$(3)" CHECK_SLOW_LIBS="$(4)" \
	  CHECK_DEF=$(BUILD)/$(1)/$(REV)/final/cls_$(1).def CHECK_SPEF=$(BUILD)/$(1)/$(REV)/final/cls_$(1).spef \
	  CHECK_SDC=constraints/$(1)_func.sdc CHECK_REPORT=$(CHECK_DIR)/hold-classes-$(1)-$(REV).txt \
	  $(PNR_EXE) -exit -threads $(CHECK_THREADS) scripts/hold_classes.tcl \
	  > $(CHECK_DIR)/hold-classes-$(1)-$(REV).log 2>&1; status=$$?; \
	  grep -E '^(hold classes:|FAIL|Hold classes)|Error' $(CHECK_DIR)/hold-classes-$(1)-$(REV).log; \
	  [ $$status -eq 0 ] && cat $(CHECK_DIR)/hold-classes-$(1)-$(REV).txt
endef

hold-classes-slice:
	$(call hold_classes,slice,$(SLICE_LEFS),$(FF_CELL_LIBS) $(MACRO_LIBS),$(SS_CELL_LIBS) $(MACRO_LIBS))

hold-classes-top:
	$(call hold_classes,top,$(SLICE_LEFS) $(SLICE_VIEWS)/cls_slice.lef,$(FF_CELL_LIBS) $(MACRO_LIBS) \
	  $(SLICE_VIEWS)/cls_slice_ff.lib,$(SS_CELL_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/cls_slice_ss.lib)

# The flow's routed worst slacks beside sign-off's, for each level, revision and grade
CORRELATION_NAMES = $(foreach level,$(SLICE_LEVELS) $(TOP_LEVELS),$(addprefix $(level)-,$(REVISIONS)))
.PHONY: correlation
correlation:
	$(call require,$(foreach level,slice top,$(foreach rev,$(REVISIONS),$(BUILD)/$(level)/$(rev)/final/timing.rpt)) \
	  $(foreach name,$(CORRELATION_NAMES),$(BUILD)/signoff/$(name)/report.json))
	@mkdir -p $(CHECK_DIR)
	@tclsh scripts/correlation.tcl $(BUILD) $(CHECK_DIR)/correlation.txt && cat $(CHECK_DIR)/correlation.txt

# Hand-off constraints in a plain timer, without the sign-off installation: every mode copy of both
# levels at each corner is read with the hand-off's netlist, Liberty views and parasitics, and must find
# every object and give each port the delay, clock and reference pin of sign-off's own record.
# HANDOFF_SDC_BREAK=1 reads a copy of the slice's folder whose SS budgets source the installation
# again, and the check must then fail.
.PHONY: check-handoff-sdc
check: check-handoff-sdc
HANDOFF_SDC_DIR ?= $(HANDOFF)/$(REV)
HANDOFF_SDC_OUT = $(CHECK_DIR)/handoff-sdc/$(REV)
HANDOFF_SDC_BREAK ?=
HANDOFF_SDC_BROKEN = $(HANDOFF_SDC_OUT)/broken/slice

# Usage: $(call handoff_sdc_check,level,design,folder,extra Liberty name without its corner), in a
# recipe line that starts with status=0
define handoff_sdc_check
  echo "check: hand-off constraints in $(3)"; \
  $(PYTHON) scripts/handoff_sdc.py check --folder $(3) --design $(2) \
    --runs $(BUILD)/signoff/$(1)-$(REV) $(BUILD)/signoff/$(1)1000-$(REV) \
    --netlist $(HANDOFF_SDC_DIR)/$(1)/$(2).v --spef $(HANDOFF_SDC_DIR)/$(1)/$(2).spef \
    --liberty SS $(SS_CELL_LIBS) $(MACRO_LIBS) $(4:%=%_ss.lib) \
    --liberty FF $(FF_CELL_LIBS) $(MACRO_LIBS) $(4:%=%_ff.lib) \
    --liberty TT $(TT_CELL_LIBS) $(MACRO_LIBS) $(4:%=%_tt.lib) \
    --out $(HANDOFF_SDC_OUT)/$(1) || status=1;
endef

check-handoff-sdc:
	$(call require,$(foreach level,slice/cls_slice top/cls_top,$(addprefix $(HANDOFF_SDC_DIR)/$(level),.v .spef)) \
	  $(foreach corner,ss ff tt,$(HANDOFF_SDC_DIR)/slice/cls_slice_$(corner).lib))
	$(if $(HANDOFF_SDC_BREAK),@rm -rf $(HANDOFF_SDC_BROKEN) && mkdir -p $(HANDOFF_SDC_BROKEN) && \
	  cp $(HANDOFF_SDC_DIR)/slice/*.sdc $(HANDOFF_SDC_BROKEN)/ && \
	  sed -i '/^set outside \[list /i source /opt/signoff/sdc.tcl' $(HANDOFF_SDC_BROKEN)/slice_ss.sdc && \
	  grep -q '^source /opt/signoff' $(HANDOFF_SDC_BROKEN)/slice_ss.sdc && \
	  echo "check: $(HANDOFF_SDC_BROKEN)/slice_ss.sdc sources the sign-off installation again")
	@status=0; \
	$(call handoff_sdc_check,slice,cls_slice,$(if $(HANDOFF_SDC_BREAK),$(HANDOFF_SDC_BROKEN),$(HANDOFF_SDC_DIR)/slice)) \
	$(call handoff_sdc_check,top,cls_top,$(HANDOFF_SDC_DIR)/top,$(HANDOFF_SDC_DIR)/slice/cls_slice) \
	if [ $$status -eq 0 ]; then echo "Hand-off SDC, revision $(REV): PASS"; \
	else echo "Hand-off SDC, revision $(REV): FAIL"; fi; exit $$status

# The flow's routed slack of each endpoint near the worst against sign-off's, in the functional mode,
# by kind of endpoint (registers, ports, block pins): hold at FF, with the hold margin that the level's
# bar and the worst disagreement give (specification, Hold margin), and setup at SS at grade 900.
# AGREEMENT_PARASITICS=signoff times the flow's session on sign-off's own extraction of the same layout in
# place of the flow's, which parts the extractions' share of a disagreement from the timers'.
AGREEMENT_PARASITICS ?= flow
agreement_spef = $(if $(filter signoff,$(AGREEMENT_PARASITICS)),$(BUILD)/signoff/$(1)-$(REV)/parasitics/$(2).spef,$(if \
  $(filter flow,$(AGREEMENT_PARASITICS)),$(BUILD)/$(1)/$(REV)/final/cls_$(1).spef,$(error AGREEMENT_PARASITICS is flow or signoff)))
agreement_tag = $(if $(filter signoff,$(AGREEMENT_PARASITICS)),-on-signoff-parasitics)
HOLD_BAR_slice = 9.4
HOLD_BAR_top = 12.5
SETUP_BELOW = 300
.PHONY: hold-agreement hold-agreement-slice hold-agreement-top setup-agreement setup-agreement-slice setup-agreement-top
hold-agreement: hold-agreement-slice hold-agreement-top
setup-agreement: setup-agreement-slice setup-agreement-top

# Usage: $(call timing_agreement,level,libraries of the corner,check,path side,sign-off corner,flow limit in ps,options)
define timing_agreement
	$(call require,$(BUILD)/$(1)/$(REV)/final/cls_$(1).odb $(call agreement_spef,$(1),$(5)) \
	  $(BUILD)/signoff/$(1)-$(REV)/timing/func/$(5)/sta.tsv $(filter $(BUILD)/%,$(2)))
	@mkdir -p $(CHECK_DIR)
	@CHECK_LIBS="$(2)" CHECK_DB=$(BUILD)/$(1)/$(REV)/final/cls_$(1).odb CHECK_PATH_DELAY=$(4) \
	  CHECK_SPEF=$(call agreement_spef,$(1),$(5)) CHECK_SDC=constraints/$(1)_func.sdc CHECK_SLACK_LIMIT=$(6) \
	  CHECK_REPORT=$(CHECK_DIR)/$(3)-endpoints-$(1)-$(REV)$(agreement_tag).tsv \
	  $(PNR_EXE) -exit -threads $(CHECK_THREADS) scripts/timing_endpoints.tcl \
	  > $(CHECK_DIR)/$(3)-endpoints-$(1)-$(REV)$(agreement_tag).log 2>&1; status=$$?; \
	  grep -E '^(min|max) endpoints:|Error' $(CHECK_DIR)/$(3)-endpoints-$(1)-$(REV)$(agreement_tag).log; [ $$status -eq 0 ]
	@$(PYTHON) scripts/timing_agreement.py --name $(1)-$(REV) --check $(3) $(7) \
	  --flow $(CHECK_DIR)/$(3)-endpoints-$(1)-$(REV)$(agreement_tag).tsv \
	  --signoff $(BUILD)/signoff/$(1)-$(REV)/timing/func/$(5)/sta.tsv \
	  > $(CHECK_DIR)/$(3)-agreement-$(1)-$(REV)$(agreement_tag).txt; status=$$?; \
	  cat $(CHECK_DIR)/$(3)-agreement-$(1)-$(REV)$(agreement_tag).txt; exit $$status
endef

hold-agreement-slice:
	$(call timing_agreement,slice,$(FF_CELL_LIBS) $(MACRO_LIBS),hold,min,FF,30,--bar $(HOLD_BAR_slice))

hold-agreement-top:
	$(call timing_agreement,top,$(FF_CELL_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/cls_slice_ff.lib,hold,min,FF,30,--bar $(HOLD_BAR_top))

setup-agreement-slice:
	$(call timing_agreement,slice,$(SS_CELL_LIBS) $(MACRO_LIBS),setup,max,SS,$(SETUP_BELOW),--below $(SETUP_BELOW))

setup-agreement-top:
	$(call timing_agreement,top,$(SS_CELL_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/cls_slice_ss.lib,setup,max,SS,$(SETUP_BELOW),--below $(SETUP_BELOW))

# Cells, flip-flops and area of each unit as placed and routed, for the specification, and the routed
# hold buffers by class of both revisions against release 1.1's (after make hold-classes REV=a and REV=b)
SIZE_DIR = $(BUILD)/size
.PHONY: size-table
size-table:
	$(call require,$(foreach level,slice/$(REV)/place/cls_slice.v slice/$(REV)/final/cls_slice.v \
	  slice/$(REV)/final/cls_slice.def top/$(REV)/place/cls_top.v top/$(REV)/final/cls_top.v \
	  top/$(REV)/final/cls_top.def,$(BUILD)/$(level)) $(SLICE_VIEWS)/cls_slice.lef \
	  $(foreach level,slice top,$(foreach rev,a b,$(CHECK_DIR)/hold-classes-$(level)-$(rev).txt)))
	@$(PYTHON) scripts/size_table.py --liberty $(SS_CELL_LIBS) --macro-liberty $(MACRO_LIBS) \
	  --lef $(SLICE_LEFS) $(SLICE_VIEWS)/cls_slice.lef --target "make size-table REV=$(REV)" \
	  --slice $(addprefix $(BUILD)/slice/$(REV)/,place/cls_slice.v final/cls_slice.v final/cls_slice.def) \
	  --top $(addprefix $(BUILD)/top/$(REV)/,place/cls_top.v final/cls_top.v final/cls_top.def) \
	  --hold-classes $(foreach level,slice top,$(foreach rev,a b,$(CHECK_DIR)/hold-classes-$(level)-$(rev).txt)) \
	  --hold-before doc/hold_classes_release_1_1.csv --hold-release 1.1 --hold-now 1.2 \
	  -o doc/size_table.rst
