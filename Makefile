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

# Every level of both revisions from a clean checkout: layout to GDS, the sign-off command one run at a
# time, the project's own checks and the hand-off views. It runs outside continuous integration.
.PHONY: signoff layout-revision signoff-revision
signoff:
	$(MAKE) layout-revision REV=a
	$(MAKE) layout-revision REV=b
	$(MAKE) signoff-revision REV=a
	$(MAKE) signoff-revision REV=b
	$(MAKE) check REV=a
	$(MAKE) check-flat-timing REV=b check-taps-routed REV=b check-scan-slice REV=b check-scan-top REV=b
	$(MAKE) handoff

layout-revision: route-slice views-slice route-top views-top signoff/top-$(REV).bumps.toml

# Run the top even when the slice fails, so that every failure of a revision shows in one pass
signoff-revision:
	@status=0; \
	$(SIGNOFF) run signoff/slice.toml -D rev=$(REV) -j $(THREADS) --out $(BUILD)/signoff/slice-$(REV) || status=1; \
	$(SIGNOFF) run signoff/top.toml -D rev=$(REV) -j $(THREADS) --out $(BUILD)/signoff/top-$(REV) || status=1; \
	exit $$status
