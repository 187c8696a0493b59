# mlsd_top: synthesis against the tile's timing view, floorplan, placement and its pictures, into build/mlsd_top/

TOP := $(BUILD)/mlsd_top
TOP_RTL := rtl/mlsd_config_pkg.sv rtl/mlsd_sync.sv rtl/mlsd_clock_gate.sv rtl/mlsd_distributor.sv rtl/mlsd_assembler.sv rtl/mlsd_regbank.sv rtl/mlsd_top.sv
TOP_SDC := constraints/mlsd_top/func.sdc constraints/mlsd_top/mlsd_top.sdc
TOP_SETUP := flow/mlsd_top/setup.tcl flow/mlsd_tile/m6_feed.tcl flow/lib/asap7.tcl flow/lib/scan.tcl

# The tile is a hardened block at the top, read by the abstract and slow-corner timing view of the tile's flow.
TOP_ENV := BUILD_DIR=$(TOP) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB_SS)

.PHONY: top-synth top-floorplan top-place top-picture top clean-top

# 1 synthesis, with the tile as a macro of its timing view
$(TOP)/1_synth.md5: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SS) $(SYNTH_SCRIPT) flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(SYNTH_RUN))

$(TOP)/1_synth.v: $(TOP)/1_synth.md5
	$(call run_stage,$(TOP)/1_synth.log,SYNTH_MACRO_LIBS=$(TILE_LIB_SS) $(SYNTH_RUN) mlsd_top $@ constraints/mlsd_top/func.sdc $(TOP) $(TOP_RTL))

# 2 floorplan: L outline, tile slots, pins, scan flops, clock gates, hub fence, power grid and bumps
TOP_FLOORPLAN := flow/mlsd_top/floorplan.tcl flow/mlsd_top/pins.tcl flow/mlsd_top/gates.tcl flow/mlsd_top/grid.tcl

$(TOP)/2_floorplan.md5: $(TOP)/1_synth.v $(TILE_LEF) $(TILE_LIB_SS) $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOORPLAN) FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/2_floorplan.md5
	$(call run_stage,$(TOP)/2_floorplan.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/floorplan.tcl)

# 3 placement: global placement, the top's chains, repair, legal placement and timing at SS
$(TOP)/3_place.md5: $(TOP)/2_floorplan.odb $(TOP_SETUP) $(TOP_SDC) flow/mlsd_top/place.tcl flow/mlsd_top/chains.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.md5
	$(call run_stage,$(TOP)/3_place.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/place.tcl)

# pictures of the placed top: everything, and the top's own cells alone
$(TOP)/3_place_picture.md5: $(TOP)/3_place.def $(TILE_LEF) flow/mlsd_top/picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(PICTURE_RUN))

$(TOP)/3_place.png $(TOP)/3_place_cells.png &: $(TOP)/3_place_picture.md5
	$(call run_stage,$(TOP)/3_place_picture.log,TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$(TOP)/3_place.png $(PICTURE_RUN) flow/mlsd_top/picture.tcl)

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-picture: $(TOP)/3_place.png
top: top-place top-picture

clean-top:
	rm -rf $(TOP)
