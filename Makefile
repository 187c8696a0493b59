# Arve-MLSD: the flow of every level, stage by stage, into build/LEVEL/

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build
.DEFAULT_GOAL := help

# Content stamps
# A stage's stamp holds the md5 sums of its inputs and its command, and is rewritten only when these change. The stage
# depends on its stamp alone, so it is redone when the content of an input changes and never for a date.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F) changed"; fi
endef

# One stage's command, with its output in a log and its wall time and peak memory in a .time file beside it.
# Arguments: the log, then the command.
define run_stage
	@echo "$(notdir $(1)): $(2)"
	@/usr/bin/time -f '%e s wall, %M kB peak' -o $(basename $(1)).time env $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
	@cat $(basename $(1)).time
endef

FORCE:

.PHONY: FORCE help tile-synth tile-floorplan tile-place tile-picture tile-cts tile-route tile-eco tile-final tile-gds tile-views tile-sources tile-sources-check tile clean-tile

help:
	@echo "targets: tile-synth tile-floorplan tile-place tile-picture tile-cts tile-route tile-eco tile-final tile-gds"
	@echo "         tile-views tile-sources-check (tile: all of these), tile-sources, clean-tile"

# mlsd_tile
TILE := $(BUILD)/mlsd_tile
TILE_RTL := rtl/mlsd_config_pkg.sv rtl/mlsd_bmu.sv rtl/mlsd_acs.sv rtl/mlsd_merge.sv rtl/mlsd_tile.sv
TILE_SDC := constraints/mlsd_tile/mlsd_tile.sdc
TILE_SETUP := flow/mlsd_tile/setup.tcl flow/mlsd_tile/m6_feed.tcl flow/lib/asap7.tcl flow/lib/scan.tcl flow/lib/routed.tcl
TILE_ENV := BUILD_DIR=$(TILE)

# 1 synthesis
$(TILE)/1_synth.md5: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(SYNTH_RUN))

$(TILE)/1_synth.v: $(TILE)/1_synth.md5
	$(call run_stage,$(TILE)/1_synth.log,$(SYNTH_RUN) mlsd_tile $@ $(TILE_SDC) $(TILE) $(TILE_RTL))

# 2 floorplan: outline, pins, taps, scan flops, power grid
$(TILE)/2_floorplan.md5: $(TILE)/1_synth.v $(TILE_SETUP) $(TILE_SDC) flow/mlsd_tile/floorplan.tcl flow/mlsd_tile/pins.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def &: $(TILE)/2_floorplan.md5
	$(call run_stage,$(TILE)/2_floorplan.log,$(TILE_ENV) $(PNR_RUN) flow/mlsd_tile/floorplan.tcl)

# 3 placement: slices, global placement, scan chains, repair, legal placement
$(TILE)/3_place.md5: $(TILE)/2_floorplan.odb $(TILE_SETUP) $(TILE_SDC) flow/mlsd_tile/place.tcl flow/mlsd_tile/slices.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TILE)/3_place.odb $(TILE)/3_place.def &: $(TILE)/3_place.md5
	$(call run_stage,$(TILE)/3_place.log,$(TILE_ENV) $(PNR_RUN) flow/mlsd_tile/place.tcl)

# pictures of the placed tile: all cells, and the registers alone
$(TILE)/3_place_picture.md5: $(TILE)/3_place.def flow/lib/picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(PICTURE_RUN))

$(TILE)/3_place.png $(TILE)/3_place_registers.png &: $(TILE)/3_place_picture.md5
	$(call run_stage,$(TILE)/3_place_picture.log,PICTURE_DEF=$(TILE)/3_place.def PICTURE_PNG=$(TILE)/3_place.png $(PICTURE_RUN) flow/lib/picture.tcl)

# 4 clock tree: tree, budgets after the tree, repair at SS and FF, legal placement
$(TILE)/4_cts.md5: $(TILE)/3_place.odb $(TILE_SETUP) $(TILE_SDC) flow/mlsd_tile/clock.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TILE)/4_cts.odb $(TILE)/4_cts.def &: $(TILE)/4_cts.md5
	$(call run_stage,$(TILE)/4_cts.log,$(TILE_ENV) $(PNR_RUN) flow/mlsd_tile/clock.tcl)

# 5 routing: global route, repair on its wires, detailed route
$(TILE)/5_route.md5: $(TILE)/4_cts.odb $(TILE_SETUP) $(TILE_SDC) flow/mlsd_tile/route.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TILE)/5_route.odb: $(TILE)/5_route.md5
	$(call run_stage,$(TILE)/5_route.log,$(TILE_ENV) $(PNR_RUN) flow/mlsd_tile/route.tcl)

# ECO on the routed database: mends the last misses on extracted wires, and passes a clean route through
$(TILE)/5_eco.md5: $(TILE)/5_route.odb $(TILE_SETUP) $(TILE_SDC) flow/mlsd_tile/eco.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TILE)/5_eco.odb: $(TILE)/5_eco.md5
	$(call run_stage,$(TILE)/5_eco.log,$(TILE_ENV) $(PNR_RUN) flow/mlsd_tile/eco.tcl)

# 6 final database: fill, supplies, timing on extracted wires
$(TILE)/6_final.md5: $(TILE)/5_eco.odb $(TILE_SETUP) $(TILE_SDC) flow/mlsd_tile/final.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v &: $(TILE)/6_final.md5
	$(call run_stage,$(TILE)/6_final.log,$(TILE_ENV) $(PNR_RUN) flow/mlsd_tile/final.tcl)

# GDS: the final DEF merged with the kit's cells
$(TILE)/6_final_gds.md5: $(TILE)/6_final.def flow/lib/gds.py flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(GDS_RUN))

$(TILE)/6_final.gds: $(TILE)/6_final_gds.md5
	$(call run_stage,$(TILE)/6_final_gds.log,$(GDS_RUN) flow/lib/gds.py -rd def_file=$(TILE)/6_final.def -rd gds_file=$@)

# the routed tile's pictures for the documents, at a width that suits them
.PHONY: tile-doc-picture
tile-doc-picture: $(TILE)/6_final.def
	@mkdir -p $(BUILD)/doc
	PICTURE_DEF=$(TILE)/6_final.def PICTURE_PNG=$(BUILD)/doc/mlsd_tile.png PICTURE_WIDTH=800 $(PICTURE_RUN) flow/lib/picture.tcl
	cp $(BUILD)/doc/mlsd_tile.png doc/images/mlsd_tile.png

# picture of the routed tile
$(TILE)/6_final_picture.md5: $(TILE)/6_final.def flow/lib/picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(PICTURE_RUN))

$(TILE)/6_final.png: $(TILE)/6_final_picture.md5
	$(call run_stage,$(TILE)/6_final_picture.log,PICTURE_DEF=$(TILE)/6_final.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/lib/picture.tcl)

# views for the top: the abstract and the SS timing view in one session, the FF timing view in another
TILE_LEF := $(TILE)/mlsd_tile.lef
TILE_LIB_SS := $(TILE)/mlsd_tile_ss.lib
TILE_LIB_FF := $(TILE)/mlsd_tile_ff.lib
TILE_GDS := $(TILE)/6_final.gds
export TILE_LEF TILE_LIB_SS TILE_LIB_FF

$(TILE)/views_%.md5: $(TILE)/6_final.odb $(TILE_SETUP) $(TILE_SDC) flow/mlsd_tile/views.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TILE_LEF) $(TILE_LIB_SS) &: $(TILE)/views_ss.md5
	$(call run_stage,$(TILE)/views_ss.log,$(TILE_ENV) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_tile/views.tcl)

$(TILE_LIB_FF): $(TILE)/views_ff.md5
	$(call run_stage,$(TILE)/views_ff.log,$(TILE_ENV) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_tile/views.tcl)

# The drop sources in the sign-off settings are the floorplan's feed points: tile-sources writes them there, and
# tile-sources-check fails while they differ.
tile-sources: $(TILE)/2_floorplan.odb
	python3 flow/lib/drop_sources.py $(TILE)/2_floorplan_feed.txt signoff/mlsd_tile.common.toml --target tile-sources --update

tile-sources-check: $(TILE)/2_floorplan.odb
	python3 flow/lib/drop_sources.py $(TILE)/2_floorplan_feed.txt signoff/mlsd_tile.common.toml --target tile-sources --check

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-picture: $(TILE)/3_place.png $(TILE)/6_final.png
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-eco: $(TILE)/5_eco.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE_GDS)
tile-views: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)
tile: tile-gds tile-views tile-picture tile-sources-check

clean-tile:
	rm -rf $(TILE)

# mlsd_top
-include flow/mlsd_top/block.mk

# ECO 1 of mlsd_top on the routed release 1.0 top
include eco.mk

# the 58 GBd grade: the tile's timing ECO and the ECO 1 top with that tile, at 827.5 ps
include grade_58gbd.mk

# ECO 2 of the 58 GBd grade's top: swaps on the decision output paths for the chip's reading of its models
include grade_58gbd_eco2.mk

# ECO 3 of both grades' tops, release 1.4
include eco3.mk

# hand-off views of both levels, and the check of the top's timing models against its layout
include handoff.mk

# project checks: layout targets, reset check, depth check, ACS compare cases, equivalence, scan shift, flat timing,
# flow gate
include tests/flow/checks.mk
include tests/depth/depth.mk
include tests/acs_compare/acs_compare.mk
include tests/flow/signoff_scripts.mk
include tests/flow/tile_under_top.mk
include tests/flow/eco_checks.mk
include tests/flow/grade_checks.mk
include tests/flow/grade_eco2_checks.mk
include tests/flow/eco3_checks.mk

# model
.PHONY: model-check
model-check:
	python3 tests/test_model.py

# directed tests of the tile and the top at the hardened depth, from the RTL's early development
.PHONY: unit-tests
unit-tests:
	sh tests/tile/run.sh 5
	bash tests/top/run.sh 5 1

# continuous integration
# The RTL is frozen, so CI judges function at both levels: each level's bench, coverage and mutants (the tile's
# draw is its own), the tile clock check and the search of the ACS compare windows with its bad case, then the flow of both levels through routing, the ECO 1 stage on the
# routed top, the 58 GBd grade's tile ECO and its top's ECO 2, ECO 3 on both grades' tops, and the checks of what
# they built, the flow gate and equivalence of the ECOs among them. The top's mutants
# take longest, so the tile's function and the layouts with their checks run beside them. Sign-off's early run
# judges each level's constraints and taps on its placed database. ECO 3's bench runs beside the tile's function,
# since its apb_reset run holds the ECO's test. The ECOs' coverage and mutants run in make signoff.
SIGNOFF_RUN := signoff run
SIGNOFF_JOBS := 8
CI_JOBS := 4

.PHONY: ci ci-function ci-function-top ci-function-tile ci-bench-eco3 ci-tile ci-layouts ci-early signoff
ci: model-check
	$(MAKE) -j 3 ci-function-top ci-tile ci-layouts

ci-function: model-check
	$(MAKE) -j 2 ci-function-top ci-function-tile

ci-function-top:
	$(SIGNOFF_RUN) signoff/mlsd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mlsd_top.function

ci-function-tile:
	$(SIGNOFF_RUN) signoff/mlsd_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/mlsd_tile.function

ci-bench-eco3: top-eco3-src
	$(SIGNOFF_RUN) signoff/mlsd_top_eco3.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/mlsd_top_eco3.function

ci-tile:
	$(MAKE) -j 1 ci-function-tile tile-clock-check acs-compare-search-check acs-compare-search-case ci-bench-eco3

# The tile's views and insertion report feed the top's stages, so the levels are laid out one after the other.
ci-layouts:
	$(MAKE) -j 1 tile top top-eco1-src top-eco1-route grade-58gbd-constraints $(G58_TILE)/6_final.odb $(G58E2_TOP)/6_final.odb \
		top-eco3-src $(ECO3)/6_final.odb $(G58E3_TOP)/6_final.odb
	$(MAKE) -j 1 ci-early ci-flow-checks checks depth-check eco1-ci grade-58gbd-ci grade-58gbd-eco2-ci eco3-ci

ci-early:
	$(SIGNOFF_RUN) signoff/mlsd_tile.toml --early $(TILE)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mlsd_tile.early
	$(SIGNOFF_RUN) signoff/mlsd_top.toml --early $(TOP)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mlsd_top.early

# Whole sign-off of every level of both grades from the sources: the standard grade's tile first, since the tops read
# its run, then the release 1.0 top and its ECO 1, then the 58 GBd grade's tile and top and the top's ECO 2, then
# ECO 3 on both grades' tops; and the project's own scripts on each for what the command does not measure. The tops are signed off one after the other:
# side by side two of them ran out of memory.
.PHONY: signoff-standard signoff-58gbd signoff-58gbd-eco2 signoff-eco3

signoff: signoff-standard signoff-58gbd signoff-58gbd-eco2 signoff-eco3

signoff-standard:
	$(MAKE) tile top top-eco1
	$(SIGNOFF_RUN) signoff/mlsd_tile.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF_RUN) signoff/mlsd_top.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF_RUN) signoff/mlsd_top_eco1.toml -j $(SIGNOFF_JOBS)
	$(MAKE) checks depth-check unit-tests tile-clock-check acs-compare-check acs-compare-cases signoff-scripts tile-under-top \
		model-check-handoff
	$(MAKE) eco1-checks

signoff-58gbd:
	$(MAKE) grade-58gbd
	$(SIGNOFF_RUN) signoff/mlsd_tile_58gbd.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF_RUN) signoff/mlsd_top_58gbd.toml -j $(SIGNOFF_JOBS)
	$(MAKE) grade-58gbd-checks

signoff-58gbd-eco2:
	$(MAKE) grade-58gbd-eco2
	$(SIGNOFF_RUN) signoff/mlsd_top_58gbd_eco2.toml -j $(SIGNOFF_JOBS)
	$(MAKE) grade-58gbd-eco2-checks

# The grade's ECO 3 top reads the grade tile's sign-off run, which signoff-58gbd makes.
signoff-eco3:
	$(MAKE) eco3
	$(SIGNOFF_RUN) signoff/mlsd_top_eco3.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF_RUN) signoff/mlsd_top_58gbd_eco3.toml -j $(SIGNOFF_JOBS)
	$(MAKE) eco3-checks eco3-bench-case eco3-reset-outputs
