# Project checks on the ECO 3 tops of both grades, their hand-offs, and the bad inputs that must fail them. Included
# after eco3.mk and the other checks.

# The standard grade's rules run in a make of their own, pointed at the ECO's top, the patched RTL and a verify folder
# named after the ECO's folder, as for ECO 1 and ECO 2.
E3_VERIFY = $(BUILD)/verify/$(notdir $(ECO3))
E3_CHECK = CHECK_TOP=$(ECO3) CHECK_TOP_RTL='$(ECO3_TOP_RTL)' CHECK_TILE_RTL='$(ECO1_TILE_RTL)' VERIFY=$(E3_VERIFY) \
	TOP_DEF=$(ECO3)/6_final.def GATE_DRC_top=$(ECO3)/6_final_drc.rpt XCHECK_SOURCE_DIR=$(ECO3)/src/ \
	XCHECK_DIR=$(E3_VERIFY)/xcheck FLOW_CASES_DIR=$(E3_VERIFY)/floorplan_cases

G58E3_VERIFY = $(BUILD)/verify/$(notdir $(G58E3_TOP))
G58E3_CHECK = CHECK_TOP=$(G58E3_TOP) CHECK_TILE=$(G58_TILE) CHECK_GRADE=_58gbd CHECK_TOP_RTL='$(ECO3_TOP_RTL)' \
	CHECK_TILE_RTL='$(ECO1_TILE_RTL)' VERIFY=$(G58E3_VERIFY) TOP_DEF=$(G58E3_TOP)/6_final.def TILE_DEF=$(G58_TILE)/6_final.def \
	CHECK_TILE_LEF=$(G58_TILE_LEF) GATE_SDC_top=constraints/mlsd_top/func_58gbd.sdc \
	GATE_BLOCK_top='GATE_BLOCK_LEF=$(G58_TILE_LEF) GATE_BLOCK_LIB=$(G58_TILE_LIB_SS)' GATE_DRC_top=$(G58E3_TOP)/6_final_drc.rpt \
	XCHECK_SOURCE_DIR=$(ECO3)/src/ XCHECK_DIR=$(G58E3_VERIFY)/xcheck FLOW_CASES_DIR=$(G58E3_VERIFY)/floorplan_cases

# release 1.4: the hand-off of each grade's ECO 3 top with that grade's tile
HANDOFF_1_4_DIR := $(BUILD)/handoff_1_4
HANDOFF_1_4 = HANDOFF=$(HANDOFF_1_4_DIR) HANDOFF_WORK=$(HANDOFF_1_4_DIR)_work HANDOFF_TOP=$(ECO3) \
	HANDOFF_RELEASE='release 1.4: mlsd_top ECO 3 on release 1.1'
HANDOFF_58GBD_1_4_DIR := $(BUILD)/handoff_58gbd_1_4
HANDOFF_58GBD_1_4 = HANDOFF=$(HANDOFF_58GBD_1_4_DIR) HANDOFF_WORK=$(HANDOFF_58GBD_1_4_DIR)_work HANDOFF_TOP=$(G58E3_TOP) \
	HANDOFF_TILE=$(G58_TILE) HANDOFF_SLICES_BUILD=$(HANDOFF_58GBD_1_4_DIR)_work/tile HANDOFF_GRADE=_58gbd \
	HANDOFF_TILE_ENV='$(G58_TILE_ENV)' \
	HANDOFF_RELEASE="release 1.4, 58 GBd grade at 827.5 ps: release 1.2's tile, and its top after ECO 3 on release 1.3"
E3_HANDOFF = $(HANDOFF_1_4) MODEL_CHECK_DIR=$(E3_VERIFY)/model_check
G58E3_HANDOFF = $(HANDOFF_58GBD_1_4) MODEL_CHECK_DIR=$(G58E3_VERIFY)/model_check

.PHONY: handoff-1.4 handoff-58gbd-1.4 eco3-ci eco3-checks eco3-checks-cases top-eco3-checks top-eco3-checks-cases \
	grade-58gbd-eco3-checks grade-58gbd-eco3-checks-cases eco3-equiv-release-cases top-eco3-tile-under-top \
	top-eco3-tile-under-top-cases grade-58gbd-eco3-tile-under-top grade-58gbd-eco3-tile-under-top-func \
	grade-58gbd-eco3-tile-under-top-shift grade-58gbd-eco3-tile-under-top-cases grade-58gbd-eco3-margin

handoff-1.4:
	@$(MAKE) -j 1 handoff-release $(HANDOFF_1_4)

handoff-58gbd-1.4:
	@$(MAKE) -j 1 handoff-release $(HANDOFF_58GBD_1_4)

# CI runs each top's flow gate and proof, and make signoff all of them.
eco3-ci: grade-58gbd-constraints
	$(MAKE) -j 1 $(E3_CHECK) flow-gate-top equiv-top
	$(MAKE) -j 1 $(G58E3_CHECK) flow-gate-top equiv-top

eco3-checks: top-eco3-checks grade-58gbd-eco3-checks
eco3-checks-cases: top-eco3-checks-cases grade-58gbd-eco3-checks-cases eco3-equiv-release-cases eco3-bench-case \
	eco3-reset-outputs-case

top-eco3-checks:
	$(MAKE) -j 1 $(E3_CHECK) flow-gate-top equiv-top check-floorplan-top check-vt check-xprop scan-shift flat-timing
	$(MAKE) -j 1 top-eco3-tile-under-top
	$(MAKE) -j 1 handoff-1.4
	$(MAKE) -j 1 $(E3_HANDOFF) model-check-handoff

top-eco3-checks-cases:
	$(MAKE) -j 1 $(E3_CHECK) equiv-case-top flow-gate-top-cases check-floorplan-top-cases check-xprop-cases \
		scan-shift-cases flat-timing-cases
	$(MAKE) -j 1 top-eco3-tile-under-top-cases
	$(MAKE) -j 1 $(E3_HANDOFF) model-check-handoff-cases

grade-58gbd-eco3-checks: grade-58gbd-constraints
	$(MAKE) -j 1 $(G58E3_CHECK) flat-timing scan-shift check-xprop check-floorplan-top check-vt flow-gate-top equiv-top
	$(MAKE) -j 1 handoff-58gbd-1.4
	$(MAKE) -j 1 $(G58E3_HANDOFF) model-check-handoff
	$(MAKE) -j 1 grade-58gbd-eco3-tile-under-top
	$(MAKE) -j 1 grade-58gbd-eco3-margin

grade-58gbd-eco3-checks-cases: grade-58gbd-constraints
	$(MAKE) -j 1 $(G58E3_CHECK) flat-timing-cases scan-shift-cases check-floorplan-top-cases check-vt-cases \
		flow-gate-top-cases equiv-case-top
	$(MAKE) -j 1 grade-58gbd-eco3-tile-under-top-cases
	$(MAKE) -j 1 $(G58E3_HANDOFF) model-check-handoff-cases

# Each start's netlist against the patched RTL must end as a difference (exit 1), because its APB outputs follow
# their registers while the APB reset is asserted.
eco3_release_case = status=0; $(call equiv_level,top,$(2)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "CASE $(1) netlist against the ECO 3 RTL PASS: the check failed as expected"; \
	else echo "CASE $(1) netlist against the ECO 3 RTL FAIL: exit $$status where a difference was expected"; exit 1; fi

eco3-equiv-release-cases:
	@$(MAKE) -j 1 --no-print-directory EQUIV_NETLIST_top=$(ECO1)/6_final.v eco3-equiv-release-case-one \
		ECO3_CASE_NAME='release 1.1' ECO3_CASE_DIR=$(E3_VERIFY)/equiv_release_netlist
	@$(MAKE) -j 1 --no-print-directory EQUIV_NETLIST_top=$(G58E2_TOP)/6_final.v eco3-equiv-release-case-one \
		ECO3_CASE_NAME='release 1.3' ECO3_CASE_DIR=$(G58E3_VERIFY)/equiv_release_netlist

.PHONY: eco3-equiv-release-case-one
eco3-equiv-release-case-one: EQUIV_RTL_top = $(call equiv_top_rtl,$(ECO3_TOP_RTL),$(ECO1_TILE_RTL))
eco3-equiv-release-case-one:
	@$(call eco3_release_case,$(ECO3_CASE_NAME),$(ECO3_CASE_DIR))

# tile under each ECO top's wires, as for the tops that they start from. TOP names the ECO's top for these targets
# alone, which have no file as a prerequisite.
top-eco3-tile-under-top top-eco3-tile-under-top-cases: TOP = $(ECO3)
top-eco3-tile-under-top top-eco3-tile-under-top-cases: UNDER_TOP_DIR = $(E3_VERIFY)/tile_under_top
top-eco3-tile-under-top: tile-under-top
top-eco3-tile-under-top-cases: tile-under-top-cases

G58E3_UNDER_TOP := grade-58gbd-eco3-tile-under-top-func grade-58gbd-eco3-tile-under-top-shift \
	grade-58gbd-eco3-tile-under-top-cases
$(G58E3_UNDER_TOP): TOP = $(G58E3_TOP)
$(G58E3_UNDER_TOP): UNDER_TOP_TILE = $(G58_TILE)
$(G58E3_UNDER_TOP): UNDER_TOP_GRADE = _58gbd
$(G58E3_UNDER_TOP): UNDER_TOP_TILE_SDC = constraints/mlsd_tile/mlsd_tile_58gbd.sdc
grade-58gbd-eco3-tile-under-top-func grade-58gbd-eco3-tile-under-top-cases: UNDER_TOP_DIR = $(G58E3_VERIFY)/tile_under_top
grade-58gbd-eco3-tile-under-top-shift: UNDER_TOP_DIR = $(G58E3_VERIFY)/tile_under_top_shift
grade-58gbd-eco3-tile-under-top-shift: UNDER_TOP_MODE = shift

grade-58gbd-eco3-tile-under-top: grade-58gbd-eco3-tile-under-top-func grade-58gbd-eco3-tile-under-top-shift
grade-58gbd-eco3-tile-under-top-func grade-58gbd-eco3-tile-under-top-shift:
	@$(call under_top,$(UNDER_TOP_DIR),$(TOP)/6_final.odb)
grade-58gbd-eco3-tile-under-top-cases: tile-under-top-cases

# the port groups around the grade's hand-off models at or above ECO 2's margin
grade-58gbd-eco3-margin:
	@$(PYTHON) tests/model_check/margin.py --model-check $(G58E3_VERIFY)/model_check \
		--flat $(G58E3_VERIFY)/tile_under_top --margin $(ECO2_MARGIN_PS) | tee $(G58E3_VERIFY)/margin.log; \
	exit $${PIPESTATUS[0]}

# ECO 3's apb_reset run on ECO 1's RTL must fail at the first access that presetn cuts, since PREADY is high at its
# completing edge.
.PHONY: eco3-bench-case
eco3-bench-case: top-eco1-src top-eco3-src
	@mkdir -p $(E3_VERIFY)
	@bash tests/eco3/bench_case.sh $(E3_VERIFY)/bench_case > $(E3_VERIFY)/bench_case.log 2>&1 || \
		{ echo "CASE ECO 1's RTL FAIL: the bench did not build, log in $(E3_VERIFY)/bench_case.log"; exit 1; }
	@if grep -q 'exit [1-9]' $(E3_VERIFY)/bench_case.log && \
		grep -q 'so the access completes in the APB reset' $(E3_VERIFY)/bench_case/run.log; then \
		echo "CASE ECO 1's RTL PASS: the apb_reset run failed as expected: $$(grep -o 'apb_reset: write[^,]*' $(E3_VERIFY)/bench_case/run.log | head -n 1)"; \
	else echo "CASE ECO 1's RTL FAIL: log in $(E3_VERIFY)/bench_case.log and $(E3_VERIFY)/bench_case/run.log"; exit 1; fi

# The delay report must fail on a top without ECO 3, where presetn reaches no APB output.
.PHONY: eco3-reset-outputs-case
eco3-reset-outputs-case: $(ECO1)/6_final.odb
	@mkdir -p $(E3_VERIFY)/reset_outputs_case
	@status=0; env BUILD_DIR=$(E3_VERIFY)/reset_outputs_case FLOW_THREADS=$(CHECK_THREADS) RESET_DB=$(ECO1)/6_final.odb \
		RESET_SPEF=$(ECO1)/6_final.spef RESET_MODE=func RESET_SDC=constraints/mlsd_top/func.sdc RESET_SLVT=0 \
		$(PNR_RUN) flow/mlsd_top/reset_outputs.tcl > $(E3_VERIFY)/reset_outputs_case/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'of the 34 APB outputs have a timed path from presetn' $(E3_VERIFY)/reset_outputs_case/run.log; then \
		echo "CASE release 1.1's top PASS: the report failed as expected: $$(grep -o '[0-9]* of the 34 APB outputs[^"]*' $(E3_VERIFY)/reset_outputs_case/run.log | head -n 1)"; \
	else echo "CASE release 1.1's top FAIL: exit $$status, log in $(E3_VERIFY)/reset_outputs_case/run.log"; exit 1; fi
