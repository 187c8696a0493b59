# Project checks on ECO 2 of the 58 GBd grade's top, the margin of its port groups around the hand-off models, and
# the bad inputs that must fail them. Included after grade_58gbd_eco2.mk and the grade's checks.

# The standard grade's rules run in a make of their own, pointed at the grade's tile, the ECO's top, the grade's
# constraints and a verify folder named after the ECO's top. The RTL is the ECO 1 top's, which the grade keeps. The
# ECO routed nothing, so the router's last report of the top is ECO 1's.
G58E2_VERIFY = $(BUILD)/verify/$(notdir $(G58E2_TOP))
G58E2_CHECK = CHECK_TOP=$(G58E2_TOP) CHECK_TILE=$(G58_TILE) CHECK_GRADE=_58gbd CHECK_TOP_RTL='$(ECO1_TOP_RTL)' \
	CHECK_TILE_RTL='$(ECO1_TILE_RTL)' VERIFY=$(G58E2_VERIFY) TOP_DEF=$(G58E2_TOP)/6_final.def TILE_DEF=$(G58_TILE)/6_final.def \
	CHECK_TILE_LEF=$(G58_TILE_LEF) GATE_SDC_top=constraints/mlsd_top/func_58gbd.sdc \
	GATE_BLOCK_top='GATE_BLOCK_LEF=$(G58_TILE_LEF) GATE_BLOCK_LIB=$(G58_TILE_LIB_SS)' GATE_DRC_top=$(ECO1)/6_final_drc.rpt \
	XCHECK_SOURCE_DIR=$(ECO1)/src/ XCHECK_DIR=$(G58E2_VERIFY)/xcheck FLOW_CASES_DIR=$(G58E2_VERIFY)/floorplan_cases

# release 1.3: the hand-off of the ECO's top with the grade's tile
HANDOFF_58GBD_ECO2_DIR := $(BUILD)/handoff_58gbd_eco2
HANDOFF_58GBD_ECO2 = HANDOFF=$(HANDOFF_58GBD_ECO2_DIR) HANDOFF_WORK=$(HANDOFF_58GBD_ECO2_DIR)_work HANDOFF_TOP=$(G58E2_TOP) \
	HANDOFF_TILE=$(G58_TILE) HANDOFF_SLICES_BUILD=$(HANDOFF_58GBD_ECO2_DIR)_work/tile HANDOFF_GRADE=_58gbd \
	HANDOFF_TILE_ENV='$(G58_TILE_ENV)' \
	HANDOFF_RELEASE="release 1.3, 58 GBd grade at 827.5 ps: release 1.2's tile, and its top after ECO 2, LVT to SLVT swaps on the decision output paths"
G58E2_HANDOFF = $(HANDOFF_58GBD_ECO2) MODEL_CHECK_DIR=$(G58E2_VERIFY)/model_check

.PHONY: handoff-58gbd-eco2 grade-58gbd-eco2-ci grade-58gbd-eco2-checks grade-58gbd-eco2-checks-cases \
	grade-58gbd-eco2-tile-under-top grade-58gbd-eco2-tile-under-top-cases grade-58gbd-eco2-margin grade-58gbd-eco2-margin-cases

handoff-58gbd-eco2:
	@$(MAKE) -j 1 handoff-release $(HANDOFF_58GBD_ECO2)

# CI runs the top's flow gate and proof, and make signoff all of them.
grade-58gbd-eco2-ci: grade-58gbd-constraints
	$(MAKE) -j 1 $(G58E2_CHECK) flow-gate-top equiv-top

grade-58gbd-eco2-checks: grade-58gbd-constraints
	$(MAKE) -j 1 $(G58E2_CHECK) flat-timing scan-shift check-xprop check-floorplan-top check-vt flow-gate-top equiv-top
	$(MAKE) -j 1 handoff-58gbd-eco2
	$(MAKE) -j 1 $(G58E2_HANDOFF) model-check-handoff
	$(MAKE) -j 1 grade-58gbd-eco2-tile-under-top
	$(MAKE) -j 1 grade-58gbd-eco2-margin

grade-58gbd-eco2-checks-cases: grade-58gbd-constraints
	$(MAKE) -j 1 $(G58E2_CHECK) flat-timing-cases scan-shift-cases check-floorplan-top-cases check-vt-cases \
		flow-gate-top-cases equiv-case-top
	$(MAKE) -j 1 grade-58gbd-eco2-tile-under-top-cases
	$(MAKE) -j 1 $(G58E2_HANDOFF) model-check-handoff-cases
	$(MAKE) -j 1 grade-58gbd-eco2-margin-cases

# tile under the ECO top's wires, in the functional mode as for the other tops, and in shift, where the tiles' scan
# paths are timed. Bypass stops every tile clock, so no path inside a tile is timed there. As for the grade, TOP
# names the ECO's top for these targets alone, which have no file as a prerequisite.
G58E2_UNDER_TOP := grade-58gbd-eco2-tile-under-top-func grade-58gbd-eco2-tile-under-top-shift \
	grade-58gbd-eco2-tile-under-top-cases
$(G58E2_UNDER_TOP): TOP = $(G58E2_TOP)
$(G58E2_UNDER_TOP): UNDER_TOP_TILE = $(G58_TILE)
$(G58E2_UNDER_TOP): UNDER_TOP_GRADE = _58gbd
$(G58E2_UNDER_TOP): UNDER_TOP_TILE_SDC = constraints/mlsd_tile/mlsd_tile_58gbd.sdc
grade-58gbd-eco2-tile-under-top-func grade-58gbd-eco2-tile-under-top-cases: UNDER_TOP_DIR = $(G58E2_VERIFY)/tile_under_top
grade-58gbd-eco2-tile-under-top-shift: UNDER_TOP_DIR = $(G58E2_VERIFY)/tile_under_top_shift
grade-58gbd-eco2-tile-under-top-shift: UNDER_TOP_MODE = shift

.PHONY: grade-58gbd-eco2-tile-under-top-func grade-58gbd-eco2-tile-under-top-shift
grade-58gbd-eco2-tile-under-top: grade-58gbd-eco2-tile-under-top-func grade-58gbd-eco2-tile-under-top-shift
grade-58gbd-eco2-tile-under-top-func grade-58gbd-eco2-tile-under-top-shift:
	@$(call under_top,$(UNDER_TOP_DIR),$(TOP)/6_final.odb)
grade-58gbd-eco2-tile-under-top-cases: tile-under-top-cases

# The port groups around the hand-off models at or above the margin, and the margin above every difference between
# the model check, the routed top and flat timing with and without the tiles' shapes.
grade-58gbd-eco2-margin:
	@$(PYTHON) tests/model_check/margin.py --model-check $(G58E2_VERIFY)/model_check \
		--flat $(G58E2_VERIFY)/tile_under_top --margin $(ECO2_MARGIN_PS) | tee $(G58E2_VERIFY)/margin.log; \
	exit $${PIPESTATUS[0]}

# Release 1.2's top, whose decisions read -4.3 ps around its models, must fail on that row; the ECO's top with a
# margin of 1 ps must fail on the margin being below the largest difference; and a folder without the flat runs
# must fail without a verdict.
G58E2_MARGIN_CASE := $(G58E2_VERIFY)/margin_case

grade-58gbd-eco2-margin-cases:
	@mkdir -p $(G58E2_MARGIN_CASE)
	@status=0; $(PYTHON) tests/model_check/margin.py --model-check $(G58_VERIFY)/model_check \
		--flat $(G58_VERIFY)/tile_under_top --margin $(ECO2_MARGIN_PS) > $(G58E2_MARGIN_CASE)/release_1_2.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^MARGIN FAIL: decisions setup ss -' $(G58E2_MARGIN_CASE)/release_1_2.log; then \
		echo "CASE release 1.2's top PASS: the check failed as expected: $$(grep -o 'decisions setup ss [^(]*' $(G58E2_MARGIN_CASE)/release_1_2.log)"; \
	else echo "CASE release 1.2's top FAIL: exit $$status, log in $(G58E2_MARGIN_CASE)/release_1_2.log"; exit 1; fi
	@status=0; $(PYTHON) tests/model_check/margin.py --model-check $(G58E2_VERIFY)/model_check \
		--flat $(G58E2_VERIFY)/tile_under_top --margin 1 > $(G58E2_MARGIN_CASE)/margin_1.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'the margin of 1 ps is below the largest difference' $(G58E2_MARGIN_CASE)/margin_1.log; then \
		echo "CASE margin of 1 ps PASS: the check failed as expected"; \
	else echo "CASE margin of 1 ps FAIL: exit $$status, log in $(G58E2_MARGIN_CASE)/margin_1.log"; exit 1; fi
	@status=0; $(PYTHON) tests/model_check/margin.py --model-check $(G58E2_VERIFY)/model_check \
		--flat $(G58E2_MARGIN_CASE)/no_flat_runs --margin $(ECO2_MARGIN_PS) > $(G58E2_MARGIN_CASE)/no_flat.log || status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^MARGIN FAIL: cannot check: missing file' $(G58E2_MARGIN_CASE)/no_flat.log; then \
		echo "CASE no flat runs PASS: the check failed without a verdict"; \
	else echo "CASE no flat runs FAIL: exit $$status, log in $(G58E2_MARGIN_CASE)/no_flat.log"; exit 1; fi
