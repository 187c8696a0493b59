# Project checks on the 58 GBd grade, and the bad inputs that must fail them. Included after grade_58gbd.mk and the
# other checks.

# The standard grade's rules run in a make of their own, pointed at the grade's tile and top, the grade's constraints
# (CHECK_GRADE) and a verify folder named after the grade's top. The RTL is the ECO 1 top's, which the grade's top
# keeps. No rule of the standard flow is keyed on these variables, so none can fire for the grade. The grade's tile
# was swapped in place after the route and never routed again, so the router's last report is the standard tile's.
G58_VERIFY = $(BUILD)/verify/$(notdir $(G58_TOP))
G58_CHECK = CHECK_TOP=$(G58_TOP) CHECK_TILE=$(G58_TILE) CHECK_GRADE=_58gbd CHECK_TOP_RTL='$(ECO1_TOP_RTL)' \
	CHECK_TILE_RTL='$(ECO1_TILE_RTL)' VERIFY=$(G58_VERIFY) TOP_DEF=$(G58_TOP)/6_final.def TILE_DEF=$(G58_TILE)/6_final.def \
	CHECK_TILE_LEF=$(G58_TILE_LEF) GATE_SDC_tile=constraints/mlsd_tile/mlsd_tile_58gbd.sdc GATE_DRC_tile=$(TILE)/5_route_drc.rpt \
	XCHECK_SOURCE_DIR=$(ECO1)/src/ XCHECK_DIR=$(G58_VERIFY)/xcheck FLOW_CASES_DIR=$(G58_VERIFY)/floorplan_cases
G58_HANDOFF = $(HANDOFF_58GBD) MODEL_CHECK_DIR=$(G58_VERIFY)/model_check

.PHONY: grade-58gbd-ci grade-58gbd-checks grade-58gbd-checks-cases grade-58gbd-tile-under-top grade-58gbd-tile-under-top-cases \
	grade-58gbd-unread-vt-case

# CI runs the tile's flow gate and proof, and make signoff all of them.
grade-58gbd-ci: grade-58gbd-constraints
	$(MAKE) -j 1 $(G58_CHECK) flow-gate-tile equiv-tile

grade-58gbd-checks: grade-58gbd-constraints
	$(MAKE) -j 1 $(G58_CHECK) flat-timing scan-shift check-xprop check-floorplan-top check-slices check-vt \
		flow-gate-tile equiv-tile
	$(MAKE) -j 1 handoff-58gbd
	$(MAKE) -j 1 $(G58_HANDOFF) model-check-handoff
	$(MAKE) -j 1 grade-58gbd-tile-under-top

grade-58gbd-checks-cases: grade-58gbd-constraints grade-58gbd-unread-vt-case
	$(MAKE) -j 1 $(G58_CHECK) flat-timing-cases scan-shift-cases check-xprop-cases check-floorplan-top-cases \
		check-slices-cases check-vt-cases flow-gate-cases equiv-case-tile
	$(MAKE) -j 1 grade-58gbd-tile-under-top-cases
	$(MAKE) -j 1 $(G58_HANDOFF) model-check-handoff-cases

# tile under the grade's top wires
# As for ECO 1, TOP names the grade's top for these two targets alone, which have no file as a prerequisite.
grade-58gbd-tile-under-top grade-58gbd-tile-under-top-cases: TOP = $(G58_TOP)
grade-58gbd-tile-under-top grade-58gbd-tile-under-top-cases: UNDER_TOP_TILE = $(G58_TILE)
grade-58gbd-tile-under-top grade-58gbd-tile-under-top-cases: UNDER_TOP_GRADE = _58gbd
grade-58gbd-tile-under-top grade-58gbd-tile-under-top-cases: UNDER_TOP_TILE_SDC = constraints/mlsd_tile/mlsd_tile_58gbd.sdc
grade-58gbd-tile-under-top grade-58gbd-tile-under-top-cases: UNDER_TOP_DIR = $(G58_VERIFY)/tile_under_top
grade-58gbd-tile-under-top: tile-under-top
grade-58gbd-tile-under-top-cases: tile-under-top-cases

# The grade's tile read with the LVT Liberty alone must stop on its SLVT cells. The timer would drop their arcs without
# a warning, and the tile under the top's wires passed that way with the paths through them gone.
G58_VT_CASE := $(G58_VERIFY)/slvt_liberty_unread

grade-58gbd-unread-vt-case:
	@mkdir -p $(G58_VT_CASE)
	@case=tests/cases/vt/slvt_liberty_unread.tcl; status=0; \
	CASE_DB=$(G58_TILE)/6_final.odb $(TIMING_RUN) $$case > $(G58_VT_CASE)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E 'no Liberty view of [0-9]+ cells: .*_ASAP7_75t_SL' $(G58_VT_CASE)/run.log; then \
		echo "CASE $$case PASS: the check failed as expected: $$(grep -m1 -o -E 'no Liberty view of [0-9]+ cells' $(G58_VT_CASE)/run.log)"; \
	else echo "CASE $$case FAIL: exit $$status, log in $(G58_VT_CASE)/run.log"; exit 1; fi
