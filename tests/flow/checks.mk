# The project's own layout and reset checks, and the bad inputs that must fail them

include tools/checks.mk

PYTHON ?= python3
CHECK_TILE_LEF = $(if $(TILE_LEF),$(TILE_LEF),build/mlsd_tile/mlsd_tile.lef)

# The top's check reads the tile's abstract and DEF, which must be those that the top was placed with. TILE_DEF is
# empty for the latest DEF of build/mlsd_tile, and TOP_DEF for the latest of build/mlsd_top.
TILE_DEF ?=
TOP_DEF ?=
CHECK_TILE_DEF = $(if $(TILE_DEF),--tile-def $(TILE_DEF))

.PHONY: checks check-floorplan check-floorplan-tile check-floorplan-top check-slices check-vt check-vt-tile check-xprop \
	check-cases check-floorplan-tile-cases check-floorplan-top-cases check-slices-cases check-vt-cases check-xprop-cases

checks: check-floorplan check-slices check-vt check-xprop

# floorplan and scan targets, a level at a time
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	@$(PYTHON) tests/flow/check_floorplan.py mlsd_tile

check-floorplan-top:
	@$(PYTHON) tests/flow/check_floorplan.py mlsd_top $(if $(TOP_DEF),--def $(TOP_DEF)) --tile-lef $(CHECK_TILE_LEF) $(CHECK_TILE_DEF)

# bit slices of the tile
check-slices:
	@$(PYTHON) tests/flow/check_slices.py $(if $(TILE_DEF),--def $(TILE_DEF))

# SLVT share, overall or of the tile alone
check-vt:
	@$(PYTHON) tests/flow/check_vt.py $(if $(TILE_DEF),--tile-def $(TILE_DEF)) $(if $(TOP_DEF),--top-def $(TOP_DEF))

check-vt-tile:
	@$(PYTHON) tests/flow/check_vt.py --tile-only

# four-state reset run of the whole RTL
# The RTL is read from the repository, or from a patched copy of rtl/ where XCHECK_SOURCE_DIR names the folder that
# holds it (with a closing slash).
XCHECK_DIR := build/checks/xcheck
XCHECK_SOURCE_DIR :=
XCHECK_SOURCES = rtl/cells/ICGx1_ASAP7_75t_L.sv rtl/cells/INVx1_ASAP7_75t_L.sv rtl/cells/AO22x1_ASAP7_75t_L.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mlsd_top.json"))["files"]))')
XCHECK_BENCH := tests/xcheck/mlsd_xcheck_tb.sv

check-xprop:
	@mkdir -p $(XCHECK_DIR)
	@status=0; $(call xcheck_sim,mlsd_xcheck_tb,$(addprefix $(XCHECK_SOURCE_DIR),$(XCHECK_SOURCES)) $(XCHECK_BENCH)) > $(XCHECK_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^FIGURE' $(XCHECK_DIR)/run.log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log; then \
		grep '^XCHECK PASS' $(XCHECK_DIR)/run.log; \
	else \
		grep -iE 'error|unknown' $(XCHECK_DIR)/run.log | head -10 | sed 's/^/  /'; \
		echo "XCHECK FAIL: exit $$status, log in $(XCHECK_DIR)/run.log"; exit 1; \
	fi

# bad inputs
FLOW_CASES_DIR := build/checks/cases
FLOW_CASES = tests/flow/run_case.py --tile-lef $(CHECK_TILE_LEF) $(CHECK_TILE_DEF) $(if $(TOP_DEF),--top-def $(TOP_DEF)) \
	--output $(FLOW_CASES_DIR)

check-cases: check-floorplan-tile-cases check-floorplan-top-cases check-slices-cases check-vt-cases check-xprop-cases \
	tile-clock-check-cases

check-floorplan-tile-cases:
	@$(PYTHON) $(FLOW_CASES) $(wildcard tests/cases/flow/tile_*.json)

check-floorplan-top-cases:
	@$(PYTHON) $(FLOW_CASES) $(wildcard tests/cases/flow/top_*.json)

check-slices-cases:
	@$(PYTHON) $(FLOW_CASES) $(wildcard tests/cases/flow/slices_*.json)

check-vt-cases:
	@$(PYTHON) $(FLOW_CASES) $(wildcard tests/cases/flow/vt_*.json)

# Each patch takes a reset away in a copy of the RTL, which must then show an unknown control output.
XPROP_CASES := $(basename $(notdir $(wildcard tests/cases/xcheck/*.patch)))

check-xprop-cases:
	@for case in $(XPROP_CASES); do \
		copy=$(XCHECK_DIR)/$$case; rm -rf $$copy; mkdir -p $$copy; cp -r $(XCHECK_SOURCE_DIR)rtl $$copy/; \
		patch -s -d $$copy -p1 < tests/cases/xcheck/$$case.patch || { echo "CASE $$case FAIL: the patch does not apply"; exit 1; }; \
		status=0; $(call xcheck_sim,mlsd_xcheck_tb,$(addprefix $$copy/,$(XCHECK_SOURCES)) $(XCHECK_BENCH)) > $$copy/run.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && grep -q 'is unknown' $$copy/run.log && grep -q '^XCHECK FAIL' $$copy/run.log; then \
			echo "CASE $$case PASS: the check failed as expected (exit $$status): $$(grep -m1 'is unknown' $$copy/run.log | sed 's/^.*sv:[0-9]*: //')"; \
		else \
			echo "CASE $$case FAIL: exit $$status, log in $$copy/run.log"; exit 1; \
		fi; \
	done

# tile clocks in bypass
# The bench's runs with the tile clock pins probed. Sign-off's bench may not look inside the design, so this top
# runs here. Each patch keeps the tiles clocked where the interface stops them, or stopped where it runs them.
TILE_CLOCK_DIR := $(BUILD)/verify/tile_clock
TILE_CLOCK_CASES := $(basename $(notdir $(wildcard tests/cases/tile_clock/*.patch)))

.PHONY: tile-clock-check tile-clock-check-cases

tile-clock-check:
	@bash tests/tile_clock/run.sh $(TILE_CLOCK_DIR)

tile-clock-check-cases:
	@for case in $(TILE_CLOCK_CASES); do \
		status=0; bash tests/tile_clock/run.sh $(TILE_CLOCK_DIR)_$$case tests/cases/tile_clock/$$case.patch \
			> $(TILE_CLOCK_DIR)_$$case.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^TILE CLOCK FAIL: [0-9]* runs failed' $(TILE_CLOCK_DIR)_$$case.log; then \
			echo "CASE $$case PASS: the check failed as expected: $$(grep '^FAIL' $(TILE_CLOCK_DIR)_$$case.log | cut -d: -f1 | xargs)"; \
		else echo "CASE $$case FAIL: exit $$status, log in $(TILE_CLOCK_DIR)_$$case.log"; exit 1; fi; \
	done
