# Tool commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
PYTHON ?= python3

SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl
SIM_CMD = $(SIM_EXE) sim
EQUIV_CMD = $(EQUIV_EXE) --config

# The router's own clock tree options: a bound on skew and a slew aim at the sinks, in ps.
# A bound of 15 ps at the top brings its port registers within 7 ps; in the slice it cost over 300
# hold buffers, so the slice keeps 30 ps (recovery-03, recovery-04).
PNR_CTS_OPTIONS_slice = -max_skew 30 -max_slew 60
PNR_CTS_OPTIONS_top = -max_skew 15 -max_slew 60

# The router's own routed timing repair, the flow's last repair before the fillers
PNR_ECO_TCL = tools/eco_timing.tcl

# Stop when a tool is missing
tools-installed:
	@for tool in $(SYNTH_EXE) $(or $(PNR_EXE),laypnr) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done; echo "tools: synthesis, layout, simulation and equivalence tools installed"

# Platform views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(PLATFORM_DIR)/lef
asap7_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_CELL_LIBS = $(call asap7_libs,SS,LVT RVT SLVT)
FF_CELL_LIBS = $(call asap7_libs,FF,LVT RVT SLVT)
TT_CELL_LIBS = $(call asap7_libs,TT,LVT RVT SLVT)
MACROS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
MACRO_LIBS = $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef

# Synthesis settings
# LVT comes first, so it gives the flip-flops; SLVT is left to repair.
SYNTH_VT = LVT RVT
SYNTH_CELL_LIBS = $(call asap7_libs,SS,$(SYNTH_VT))
SYNTH_LEFS = $(TECH_LEF) $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)
# Flip-flops are LVT DFFHQN, whose scan twin SDFH is swapped in after synthesis.
# DFFHQx4 has no scan twin, and neither have the flip-flops with asynchronous
# set and reset.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  DFFHQN*_ASAP7_75t_R
SIGNOFF_SDC_DIR ?= /opt/signoff

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL ?= $(call design_files,designs/slice.json)
TOP_RTL ?= $(call design_files,designs/top.json)
NUM_COUNTERS ?=

synth_env = SYNTH_THREADS=$(THREADS) SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
  SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR)

.PHONY: synth synth-slice synth-top equiv-slice equiv-top cells tools-installed

synth: synth-slice synth-top
synth-slice: $(BUILD)/slice/synth/cls_slice.v
TOP_SYNTH_DIR = $(BUILD)/top/synth$(if $(NUM_COUNTERS),-counters-$(NUM_COUNTERS))
synth-top: $(TOP_SYNTH_DIR)/cls_top.v

# Slice synthesis
$(BUILD)/slice/synth/cls_slice.v: $(SLICE_RTL) constraints/slice_func.sdc constraints/slice.sdc \
    constraints/common.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis: cls_slice, log in $(@D)/synth.log"
	@$(synth_env) SYNTH_TOP=cls_slice SYNTH_OUT_DIR=$(@D) SYNTH_RTL="$(SLICE_RTL)" \
	  SYNTH_BLACKBOXES= SYNTH_PARAMETERS= SYNTH_SDC=constraints/slice_func.sdc \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Top synthesis, with the slice as a hardened block
# A trial with another NUM_COUNTERS goes to a folder of its own.
$(TOP_SYNTH_DIR)/cls_top.v: $(TOP_RTL) constraints/top_func.sdc constraints/top.sdc \
    constraints/common.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis: cls_top, log in $(@D)/synth.log"
	@$(synth_env) SYNTH_TOP=cls_top SYNTH_OUT_DIR=$(@D) SYNTH_RTL="$(TOP_RTL)" \
	  SYNTH_BLACKBOXES=cls_slice SYNTH_PARAMETERS="$(if $(NUM_COUNTERS),NUM_COUNTERS=$(NUM_COUNTERS))" \
	  SYNTH_SDC=constraints/top_func.sdc \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Cell counts against the plan's estimates
# A trial netlist is counted with TOP_NETLIST=$(BUILD)/top/synth-counters-N/cls_top.v.
SLICE_NETLIST ?= $(BUILD)/slice/synth/cls_slice.v
TOP_NETLIST ?= $(BUILD)/top/synth/cls_top.v
cells:
	@$(PYTHON) scripts/count_cells.py --liberty $(SS_CELL_LIBS) --macro-liberty $(MACRO_LIBS) \
	  --level slice:cls_slice:$(SLICE_NETLIST):22000 --level top:cls_top:$(TOP_NETLIST):13000

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through links, so it runs in the real build folder.
# SLICE_EQ_NETLIST can name the placed netlist, $(BUILD)/slice/$(REV)/place/cls_slice.v.
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET_S ?= 3600
EQUIV_LIBS = $(SS_CELL_LIBS) $(MACRO_LIBS)
SLICE_EQ_NETLIST ?= $(BUILD)/slice/synth/cls_slice.v
TOP_EQ_NETLIST ?= $(BUILD)/top/synth/cls_top.v

# Usage: $(call equivalence,level,top,netlist,stages,clocks,rtl,gatesyn ref options)
define equivalence
	@echo "equivalence: $(2) against $(3)"
	@work=$$(realpath -m $(BUILD))/eqcheck/$(1) && rm -rf $$work && mkdir -p $$work/in && \
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(7) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(6) > $$work/ref.log 2>&1 \
	  || { cat $$work/ref.log; exit 1; } && \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  tclsh tools/eqcheck_job.tcl $$work $(2) $(3) $(4) "$(5)" "$(abspath $(EQUIV_LIBS))" && \
	cd $$work && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; tail -n 5 run.log; \
	echo "equivalence: $(2) exit $$status (only 0 passes)"; exit $$status
endef

equiv-slice: $(SLICE_EQ_NETLIST)
	$(call equivalence,slice,cls_slice,$(abspath $(SLICE_EQ_NETLIST)),$(abspath $(BUILD)/slice/synth/stages),core_clk,$(SLICE_RTL))

equiv-top: $(TOP_EQ_NETLIST)
	$(call equivalence,top,cls_top,$(abspath $(TOP_EQ_NETLIST)),$(abspath $(BUILD)/top/synth/stages),core_clk pclk,$(TOP_RTL),--blackbox cls_slice)
