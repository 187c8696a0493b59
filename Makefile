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

.PHONY: FORCE help tile-synth tile-floorplan tile-place tile-picture tile clean-tile

help:
	@echo "targets: tile-synth tile-floorplan tile-place tile-picture (tile: all of these), clean-tile"

# mlsd_tile
TILE := $(BUILD)/mlsd_tile
TILE_RTL := rtl/mlsd_bmu.sv rtl/mlsd_acs.sv rtl/mlsd_merge.sv rtl/mlsd_tile.sv
TILE_SDC := constraints/mlsd_tile/mlsd_tile.sdc
TILE_SETUP := flow/mlsd_tile/setup.tcl flow/mlsd_tile/m6_feed.tcl flow/lib/asap7.tcl flow/lib/scan.tcl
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

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-picture: $(TILE)/3_place.png
tile: tile-place tile-picture

clean-tile:
	rm -rf $(TILE)

# mlsd_top
-include flow/mlsd_top/block.mk
