# Mosbach-CLS classifier

BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make sim       run both testbenches on the RTL"
	@echo "make synth     synthesize the slice and the top"
	@echo "make place     floorplan and place the slice and the top"
	@echo "make check     the project's own checks on the routed design (REV=a or b)"
	@echo "make signoff   both levels of both revisions to GDS, sign-off, checks and hand-off views"
	@echo "make handoff   the hand-off views of both revisions, once signed off"
	@echo "make ci        what continuous integration runs"

include tb/tb.mk
include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include scripts/scripts.mk

# Continuous integration
SIGNOFF ?= signoff
CI_OUT = $(BUILD)/ci

.PHONY: ci ci-function ci-equivalence ci-early
ci: ci-function ci-layout ci-equivalence ci-early

# Lock, sources, benches, coverage and mutants of both levels
ci-function:
	$(SIGNOFF) run signoff/slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice-function
	$(SIGNOFF) run signoff/top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function

# The placed slice's netlist, scan flops included, against the RTL
ci-equivalence: ci-layout
	$(MAKE) eqcheck-slice SLICE_EQ_NETLIST=$(BUILD)/slice/a/place/cls_slice.v

# Constraints and taps before routing: the placed slice, and the top's netlist on the placed slice's views
ci-early: ci-layout synth-top
	$(MAKE) views-slice SLICE_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/slice.toml -j $(THREADS) --early $(BUILD)/slice/a/place/cls_slice.def --out $(CI_OUT)/slice-early
	$(SIGNOFF) run signoff/top.toml -j $(THREADS) --early $(BUILD)/top/synth/cls_top.v \
	  -D slice_views=$(BUILD)/slice/a/views-3_place --out $(CI_OUT)/top-early

# Every level of both revisions from a clean checkout: the two revisions' layouts side by side, the
# sign-off command on all four levels side by side, the project's own checks of each revision (all of
# them, also after a failure) and the hand-off views. It runs outside continuous integration. Each
# revision's layout and sign-off log goes to $(BUILD)/<step>-<revision>.log.
# The top's run is mostly DRC, which takes as many threads as it gets
SIGNOFF_THREADS_slice ?= 2
SIGNOFF_THREADS_top ?= 6
.PHONY: signoff layout-revision signoff-revision
signoff:
	$(MAKE) synth
	@mkdir -p $(BUILD)
	$(call side_by_side,layout-revision)
	$(call side_by_side,signoff-revision)
	@status=0; \
	for rev in $(REVISIONS); do $(MAKE) -k check REV=$$rev || status=1; done; \
	$(MAKE) handoff || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; \
	else echo "make signoff: a step failed, see above"; fi; exit $$status

# Run a target for each revision side by side, each with its own log
define side_by_side
	@status=0; pids=""; \
	for rev in $(REVISIONS); do \
	  echo "$(1) $$rev, log in $(BUILD)/$(1)-$$rev.log"; \
	  $(MAKE) --no-print-directory $(1) REV=$$rev > $(BUILD)/$(1)-$$rev.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for rev in $(REVISIONS); do echo "== $(1) $$rev"; tail -n 6 $(BUILD)/$(1)-$$rev.log; done; \
	exit $$status
endef

layout-revision: route-slice place-slice views-slice route-top place-top views-top signoff/top-$(REV).bumps.toml

# Sign off both levels of a revision side by side, and report both verdicts
SIGNOFF_FLAGS ?=
signoff-revision:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(SIGNOFF) run signoff/slice.toml -D rev=$(REV) -j $(SIGNOFF_THREADS_slice) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/slice-$(REV) \
	  > $(BUILD)/signoff/slice-$(REV).log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/top.toml -D rev=$(REV) -j $(SIGNOFF_THREADS_top) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top-$(REV) \
	  > $(BUILD)/signoff/top-$(REV).log 2>&1 & top=$$!; \
	wait $$slice || status=1; wait $$top || status=1; \
	grep -h '^SIGNOFF' $(BUILD)/signoff/slice-$(REV).log $(BUILD)/signoff/top-$(REV).log; \
	exit $$status
