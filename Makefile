# Mosbach-CLS classifier

BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make sim       run both testbenches on the RTL"
	@echo "make synth     synthesize the slice and the top"
	@echo "make place     floorplan and place the slice and the top"
	@echo "make check     the project's own checks on the routed design and its hand-off (REV=a or b)"
	@echo "make signoff   both levels of both revisions to GDS, sign-off at both grades, checks and hand-off views"
	@echo "make handoff   the hand-off views of both revisions, once signed off"
	@echo "make drc-draws more draws of sign-off's DRC windows on all four levels (DRC_SEEDS)"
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

# Lock, sources, benches, coverage and mutants of both levels, and the benches at grade 1000's clock
ci-function:
	$(SIGNOFF) run signoff/slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice-function
	$(SIGNOFF) run signoff/top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function
	$(SIGNOFF) run signoff/slice1000.toml -j $(THREADS) --only lock,design,bench --out $(CI_OUT)/slice1000-function
	$(SIGNOFF) run signoff/top1000.toml -j $(THREADS) --only lock,design,bench --out $(CI_OUT)/top1000-function

# The placed slice's netlist, scan flops included, against the RTL
ci-equivalence: ci-layout
	$(MAKE) equiv-slice SLICE_EQ_NETLIST=$(BUILD)/slice/a/place/cls_slice.v

# Constraints and taps before routing, at both grades: the placed slice, and the top's netlist on the
# placed slice's views
ci-early: ci-layout synth-top
	$(MAKE) views-slice SLICE_VIEW_STAGE=3_place
	for level in slice slice1000; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --early $(BUILD)/slice/a/place/cls_slice.def \
	    --out $(CI_OUT)/$$level-early || exit 1; \
	done
	for level in top top1000; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --early $(BUILD)/top/synth/cls_top.v \
	    -D slice_views=$(BUILD)/slice/a/views-3_place --out $(CI_OUT)/$$level-early || exit 1; \
	done

# Every level of both revisions from a clean checkout: the two revisions' layouts side by side, the
# sign-off command at both grades on the slices and then on the tops (a top's run needs its slice's
# passing run of the same GDS and grade), the hand-off views and the project's own checks of each
# revision, which read the hand-off's constraints. One layout of each level and revision serves both
# grades.
# Every step runs even after a failure, so that one pass shows all of them. It runs outside
# continuous integration. Each revision's layout and sign-off log goes to $(BUILD)/<step>-<revision>.log.
SIGNOFF_THREADS_slice ?= 7
SIGNOFF_THREADS_slice1000 ?= 7
SIGNOFF_THREADS_slices ?= 14
SIGNOFF_THREADS_top ?= 4
SIGNOFF_THREADS_top1000 ?= 4
SLICE_LEVELS = slice slice1000
TOP_LEVELS = top top1000
.PHONY: signoff layout-revision signoff-revision signoff-revisions
signoff:
	$(MAKE) synth
	@mkdir -p $(BUILD)
	$(call side_by_side,layout-revision)
	@status=0; \
	$(MAKE) --no-print-directory signoff-revisions || status=1; \
	$(MAKE) handoff || status=1; \
	for rev in $(REVISIONS); do $(MAKE) -k check REV=$$rev || status=1; done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; \
	else echo "make signoff: a step failed, see above"; fi; exit $$status

# The slices one after the other, on all the threads, so that their records are written apart; then
# the tops of both grades and revisions side by side
signoff-revisions:
	@status=0; \
	for level in $(SLICE_LEVELS); do for rev in $(REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-$$level REV=$$rev SIGNOFF_THREADS_$$level=$(SIGNOFF_THREADS_slices) \
	    || status=1; \
	done; done; \
	$(MAKE) --no-print-directory signoff-tops || status=1; exit $$status

.PHONY: signoff-tops
signoff-tops:
	$(call side_by_side,$(addprefix signoff-,$(TOP_LEVELS)))

# Run targets for each revision side by side, each with its own log
define side_by_side
	@status=0; pids=""; \
	for target in $(1); do for rev in $(REVISIONS); do \
	  echo "$$target $$rev, log in $(BUILD)/$$target-$$rev.log"; \
	  $(MAKE) --no-print-directory $$target REV=$$rev > $(BUILD)/$$target-$$rev.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for target in $(1); do for rev in $(REVISIONS); do \
	  echo "== $$target $$rev"; tail -n 6 $(BUILD)/$$target-$$rev.log; \
	done; done; \
	exit $$status
endef

layout-revision: route-slice place-slice views-slice route-top place-top views-top signoff/top-$(REV).bumps.toml

# Sign off one level of a revision, with its verdict. The top's run reads the slice's passing run of
# the same GDS, so the slice goes first.
SIGNOFF_FLAGS ?=
.PHONY: $(addprefix signoff-,$(SLICE_LEVELS) $(TOP_LEVELS))
$(addprefix signoff-,$(SLICE_LEVELS) $(TOP_LEVELS)): signoff-%:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run signoff/$*.toml -D rev=$(REV) -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$*-$(REV) > $(BUILD)/signoff/$*-$(REV).log 2>&1; status=$$?; \
	grep -h '^SIGNOFF' $(BUILD)/signoff/$*-$(REV).log; exit $$status

signoff-revision:
	@status=0; for level in $(SLICE_LEVELS) $(TOP_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; exit $$status

# More draws of sign-off's DRC windows on every level of both revisions, once the layouts stand: one
# seed at a time, the four levels of a seed side by side, each in a folder and log of its own
DRC_SEEDS ?= 2
DRC_THREADS ?= 4
.PHONY: drc-draws
drc-draws:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  pids=""; \
	  for level in slice top; do for rev in $(REVISIONS); do \
	    out=$(BUILD)/signoff/drc-$$level-$$rev-$$seed; \
	    echo "drc draw $$seed of $$level-$$rev, log in $$out.log"; \
	    $(SIGNOFF) run signoff/$$level.toml -D rev=$$rev --only drc --seed $$seed -j $(DRC_THREADS) --out $$out \
	      > $$out.log 2>&1 & pids="$$pids $$!"; \
	  done; done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h -E '^(PASS|FAIL)  drc|^SIGNOFF' $(BUILD)/signoff/drc-*.log; exit $$status
