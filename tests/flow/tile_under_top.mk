# Tile timing under the top's M6 and M7 wires and straps, alone and flat, and the bad inputs that must fail it

include tools/timing.mk

PYTHON ?= python3
UNDER_TOP_DIR := $(BUILD)/verify/tile_under_top
UNDER_TOP_CASES := tests/cases/tile_under_top

# The tile and the grade's constraints, in place of the standard tile and its own, for another grade's checks
UNDER_TOP_TILE := $(TILE)
UNDER_TOP_GRADE :=
UNDER_TOP_TILE_SDC :=
# the top's mode, func unless a grade's check names another
UNDER_TOP_MODE := func

# $(call under_top,FOLDER,TOP DATABASE,MORE OPTIONS)
under_top = $(PYTHON) tests/flow/tile_under_top.py --run '$(TIMING_RUN)' --threads $(CHECK_THREADS) --out $(1) \
	--top-db $(2) --tile-db $(UNDER_TOP_TILE)/6_final.odb --tile-lef $(UNDER_TOP_TILE)/mlsd_tile.lef \
	--tile-netlist $(UNDER_TOP_TILE)/6_final.v --tile-spef $(UNDER_TOP_TILE)/6_final.spef \
	--top-netlist $(TOP)/6_final.v --top-spef $(TOP)/6_final.spef --top-sdc constraints/mlsd_top/$(UNDER_TOP_MODE)$(UNDER_TOP_GRADE).sdc \
	$(if $(UNDER_TOP_TILE_SDC),--tile-sdc $(UNDER_TOP_TILE_SDC)) $(3)

.PHONY: tile-under-top tile-under-top-cases

tile-under-top:
	@$(call under_top,$(UNDER_TOP_DIR),$(TOP)/6_final.odb)

# Each case must fail with its own message: a top database that is not there, and a hold uncertainty 15 ps above
# the specification's, which the thinnest hold margin of the tile cannot take.
tile-under-top-cases:
	@out=$(UNDER_TOP_DIR)_case_missing; mkdir -p $$out; status=0; \
	$(call under_top,$$out,$(UNDER_TOP_CASES)/no_such_top.odb) > $$out/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^UNDER TOP FAIL: missing input' $$out/run.log; then \
		echo "CASE missing top database PASS: the check failed as expected: $$(grep -m1 '^UNDER TOP FAIL' $$out/run.log)"; \
	else echo "CASE missing top database FAIL: exit $$status, log in $$out/run.log"; exit 1; fi
	@out=$(UNDER_TOP_DIR)_case_hold; mkdir -p $$out; status=0; \
	$(call under_top,$$out,$(TOP)/6_final.odb,--tile-only --tile-sdc $(UNDER_TOP_CASES)/hold_uncertainty.sdc) \
		> $$out/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^UNDER TOP FAIL: negative margin: .*hold -' $$out/run.log; then \
		echo "CASE $(UNDER_TOP_CASES)/hold_uncertainty.sdc PASS: the check failed as expected: $$(grep -m1 '^UNDER TOP FAIL' $$out/run.log)"; \
	else echo "CASE $(UNDER_TOP_CASES)/hold_uncertainty.sdc FAIL: exit $$status, log in $$out/run.log"; exit 1; fi
