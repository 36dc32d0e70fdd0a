# Project checks

.PHONY: check check-floorplan ci-layout
check: check-floorplan

# The slice's flow through placement, which stops on constraint gaps, illegal macros and open
# supplies, then the floorplan check of its result
ci-layout: ci-place-slice check-floorplan

# Check the placed slice against the floorplan and scan targets
CHECK_SLICE_DEF ?= $(BUILD)/slice/place/cls_slice.def
check-floorplan: $(CHECK_SLICE_DEF)
	@echo "check: floorplan and scan of $(CHECK_SLICE_DEF)"
	@CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_LEFS="$(SLICE_LEFS)" CHECK_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" \
	  CHECK_CONFIG="flow/common.mk flow/slice/config.mk" openroad -exit -no_splash -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|Floorplan check)|Error' $(BUILD)/check_floorplan.log; exit $$status
