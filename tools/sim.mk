# Simulator command lines

# Poppy runs the benches in four states. Verilator, which sign-off uses, is the other choice:
# make sim-slice SIMULATOR=verilator
SIMULATOR ?= poppy
SIM_EXE ?= poppy
VERILATOR ?= verilator
SIM_THREADS = 1
SIM_BUILD_THREADS = 2
SIM_PERIOD_NS = 1.111

# The clock gate cell comes from the platform's own Verilog, read in place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Commands that take a run's plusargs last: $(1) bench top, $(2) files, $(3) build folder
poppy_bench = $(SIM_EXE) sim --top $(1) --threads $(SIM_THREADS) \
  --build-threads $(SIM_BUILD_THREADS) --cache $(3)/poppy -v $(SIM_CELL_MODELS) $(2)
verilator_bench = $(3)/verilator/V$(1)

define verilator_build
	@mkdir -p $(3)/verilator
	@echo "simulator: building $(1), log in $(3)/verilator/build.log"
	@$(VERILATOR) --binary --timing -Wno-fatal -j $(SIM_BUILD_THREADS) --threads $(SIM_THREADS) \
	  --Mdir $(3)/verilator --top-module $(1) -v $(SIM_CELL_MODELS) $(2) \
	  > $(3)/verilator/build.log 2>&1 || { tail -n 20 $(3)/verilator/build.log; exit 1; }
endef

# One run for each entry of $(3), with commas between the plusargs of one run. A run passes
# when it exits with 0 and its last line is BENCH PASS.
define run_bench
	@mkdir -p $(4)
	$(if $(filter verilator,$(SIMULATOR)),$(call verilator_build,$(1),$(2),$(4)))
	@status=0; for run in $(3); do \
	  log=$(4)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(call $(SIMULATOR)_bench,$(1),$(2),$(4)) +$$(echo $$run | sed 's/,/ +/g') \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  grep -h '^FIGURE' $$log; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-22s pass  %5.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-22s FAIL  %5.1f s  %s\n' $$run $$seconds $$log; status=1; \
	  fi; \
	done; exit $$status
endef

# Four-state runs of the project's checks: $(1) bench top, $(2) files, $(3) build folder
sim_four_state = $(call poppy_bench,$(1),$(2),$(3))

# Gate-level netlists from X with cell models and without timing: $(1) bench top, $(2) cell models,
# $(3) build folder, $(4) netlists, macro models and bench
sim_gates = $(SIM_EXE) sim --top $(1) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) \
  --cache $(3)/poppy $(addprefix -v ,$(2)) $(4)
