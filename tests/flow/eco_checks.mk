# Project checks on the ECO 1 top, and the bad inputs that must fail them. Included after eco.mk and the other checks.

# The release 1.0 rules run in a make of their own, pointed at the ECO's folder, its patched RTL and a verify folder
# named after the ECO's folder. No rule of the 1.0 flow is keyed on these variables, so none can fire for the ECO.
ECO1_VERIFY = $(BUILD)/verify/$(notdir $(ECO1))
ECO1_CHECK = CHECK_TOP=$(ECO1) CHECK_TOP_RTL='$(ECO1_TOP_RTL)' CHECK_TILE_RTL='$(ECO1_TILE_RTL)' VERIFY=$(ECO1_VERIFY) \
	TOP_DEF=$(ECO1)/6_final.def GATE_DRC_top=$(ECO1)/6_final_drc.rpt XCHECK_SOURCE_DIR=$(ECO1)/src/ \
	XCHECK_DIR=$(ECO1_VERIFY)/xcheck FLOW_CASES_DIR=$(ECO1_VERIFY)/floorplan_cases
ECO1_HANDOFF = $(HANDOFF_1_1) MODEL_CHECK_DIR=$(ECO1_VERIFY)/model_check

.PHONY: eco1-ci eco1-checks eco1-checks-cases eco1-equiv-release-case eco1-tile-under-top eco1-tile-under-top-cases

# CI runs the gate and the proof, and make signoff all of them. The tile is unchanged, so its checks stay with 1.0.
eco1-ci:
	$(MAKE) -j 1 $(ECO1_CHECK) flow-gate-top equiv-top

eco1-checks:
	$(MAKE) -j 1 $(ECO1_CHECK) flow-gate-top equiv-top check-floorplan-top check-vt check-xprop scan-shift flat-timing
	$(MAKE) -j 1 eco1-tile-under-top
	$(MAKE) -j 1 $(ECO1_HANDOFF) model-check-handoff

eco1-checks-cases: eco1-equiv-release-case
	$(MAKE) -j 1 $(ECO1_CHECK) equiv-case-top flow-gate-top-cases check-floorplan-top-cases check-xprop-cases \
		scan-shift-cases flat-timing-cases
	$(MAKE) -j 1 eco1-tile-under-top-cases
	$(MAKE) -j 1 $(ECO1_HANDOFF) model-check-handoff-cases

# tile under the ECO top's wires
# The rules of this check name the top by TOP, which is set to the ECO's folder for these two targets and the
# 1.0 targets below them alone. Neither has a file as a prerequisite, so no rule of the 1.0 flow can fire.
eco1-tile-under-top eco1-tile-under-top-cases: TOP = $(ECO1)
eco1-tile-under-top eco1-tile-under-top-cases: UNDER_TOP_DIR = $(ECO1_VERIFY)/tile_under_top
eco1-tile-under-top: tile-under-top
eco1-tile-under-top-cases: tile-under-top-cases

# The release 1.0 netlist against the patched RTL must end as a difference (exit 1), because CONFIG reads the
# revision and an unmapped read no longer raises PSLVERR.
ECO1_RELEASE_CASE = $(ECO1_VERIFY)/equiv_release_netlist

eco1-equiv-release-case: EQUIV_NETLIST_top = $(TOP)/6_final.v
eco1-equiv-release-case: EQUIV_RTL_top = $(call equiv_top_rtl,$(ECO1_TOP_RTL),$(ECO1_TILE_RTL))
eco1-equiv-release-case:
	@status=0; $(call equiv_level,top,$(ECO1_RELEASE_CASE)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "CASE release 1.0 netlist against the ECO 1 RTL PASS: the check failed as expected"; \
	else echo "CASE release 1.0 netlist against the ECO 1 RTL FAIL: exit $$status where a difference was expected"; exit 1; fi
