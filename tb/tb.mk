# Testbenches

SLICE_SIM_RTL = rtl/cls_pkg.sv rtl/cls_clock_gate.sv rtl/cls_sync.sv rtl/cls_ram_256x64.sv \
  rtl/cls_regfile_128x64.sv rtl/cls_ram_64x28.sv rtl/cls_ingress.sv rtl/cls_header_buffer.sv \
  rtl/cls_hash.sv rtl/cls_exact_match.sv rtl/cls_program_memory.sv rtl/cls_crossbar.sv \
  rtl/cls_pu.sv rtl/cls_result.sv rtl/cls_slice_config.sv rtl/cls_slice.sv
TOP_SIM_RTL = $(SLICE_SIM_RTL) rtl/cls_merge.sv rtl/cls_action_counters.sv rtl/cls_timestamp.sv \
  rtl/cls_apb_slave.sv rtl/cls_config_engine.sv rtl/cls_top.sv
MACRO_SIM_MODELS = sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeram7_64x28.sv

SLICE_SIM_FILES = $(SLICE_SIM_RTL) $(MACRO_SIM_MODELS) model/cls_model_pkg.sv tb/cls_slice_tb.sv
TOP_SIM_FILES = $(TOP_SIM_RTL) $(MACRO_SIM_MODELS) model/cls_model_pkg.sv \
  model/cls_top_model_pkg.sv tb/cls_top_tb.sv

# Runs, one plusargs entry each, with commas between the plusargs of one run
SLICE_RUNS = test=workload test=rules test=bounds test=pause test=reset test=framing \
  test=random,seed=1 test=random,seed=2
TOP_RUNS = test=workload test=registers test=counters test=core_reset,pclk_ns=10.07 \
  test=early_end,pclk_ns=10.37 test=apb_reset,pclk_ns=9.93 test=pause test=rules test=framing \
  test=random,seed=1 test=random,seed=2,pclk_ns=10.05 test=random,seed=3,pclk_ns=9.95

# Runs that drive pclk faster than its specified 100 MHz, to show where the
# crossing stops working. They fail from a pclk period of about 3 ns down and
# are in no passing list.
TOP_RUNS_BEYOND = test=early_end_fast

.PHONY: sim sim-slice sim-top sim-top-beyond
sim: sim-slice sim-top

sim-slice:
	$(call run_bench,cls_slice_tb,$(SLICE_SIM_FILES),$(SLICE_RUNS),$(BUILD)/sim/slice)

sim-top:
	$(call run_bench,cls_top_tb,$(TOP_SIM_FILES),$(TOP_RUNS),$(BUILD)/sim/top)

sim-top-beyond:
	$(call run_bench,cls_top_tb,$(TOP_SIM_FILES),$(TOP_RUNS_BEYOND),$(BUILD)/sim/top-beyond)
