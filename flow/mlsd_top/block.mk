# mlsd_top: synthesis against the tile's timing view, then floorplan to GDS and the hand-off views, into build/mlsd_top/

TOP := $(BUILD)/mlsd_top
TOP_RTL := rtl/mlsd_config_pkg.sv rtl/mlsd_sync.sv rtl/mlsd_reset_mux.sv rtl/mlsd_clock_gate.sv rtl/mlsd_distributor.sv rtl/mlsd_assembler.sv rtl/mlsd_regbank.sv rtl/mlsd_top.sv
TOP_SDC := constraints/mlsd_top/func.sdc constraints/mlsd_top/mlsd_top.sdc
TOP_SETUP := flow/mlsd_top/setup.tcl flow/mlsd_top/reports.tcl flow/mlsd_tile/m6_feed.tcl flow/lib/asap7.tcl flow/lib/scan.tcl flow/lib/routed.tcl

# The tile is a hardened block at the top, read by its abstract and the timing views of the tile's flow, and its
# registers are clocked at its clk pin plus the insertion delay that the tile's flow reports.
TILE_INSERTION := $(TILE)/6_final_insertion.txt
TILE_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)
TOP_ENV := BUILD_DIR=$(TOP) TILE_INSERTION=$(TILE_INSERTION)

# inputs of every stage from the clock tree on
TOP_CLOCKED := $(TOP_SETUP) $(TILE_VIEWS) $(TILE_INSERTION) flow/mlsd_top/tile_clocks.tcl

# The tile's typical view, which only sign-off reads, comes from the tile's own views script.
ifeq ($(TILE_LIB_TT),)
TILE_LIB_TT := $(TILE)/mlsd_tile_tt.lib
$(TILE_LIB_TT): $(TILE)/views_tt.md5
	$(call run_stage,$(TILE)/views_tt.log,$(TILE_ENV) VIEW_CORNER=tt $(PNR_RUN) flow/mlsd_tile/views.tcl)
endif

.PHONY: top-sources top-sources-check top-synth top-floorplan top-place top-picture top-cts top-route top-eco top-final top-gds views top-views top clean-top

# 1 synthesis, with the tile as a macro of its timing view
$(TOP)/1_synth.md5: $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SS) $(SYNTH_SCRIPT) flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(SYNTH_RUN))

$(TOP)/1_synth.v: $(TOP)/1_synth.md5
	$(call run_stage,$(TOP)/1_synth.log,SYNTH_MACRO_LIBS=$(TILE_LIB_SS) $(SYNTH_RUN) mlsd_top $@ constraints/mlsd_top/func.sdc $(TOP) $(TOP_RTL))

# 2 floorplan: L outline, tile slots, pins, scan flops, clock gates, hub fence, power grid and bumps
TOP_FLOORPLAN := flow/mlsd_top/floorplan.tcl flow/mlsd_top/pins.tcl flow/mlsd_top/gates.tcl flow/mlsd_top/grid.tcl

$(TOP)/2_floorplan.md5: $(TOP)/1_synth.v $(TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOORPLAN) FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/2_floorplan.md5
	$(call run_stage,$(TOP)/2_floorplan.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/floorplan.tcl)

# 3 placement: global placement, the top's chains, repair of limits and setup, legal placement
$(TOP)/3_place.md5: $(TOP)/2_floorplan.odb $(TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) flow/mlsd_top/place.tcl flow/mlsd_top/chains.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.md5
	$(call run_stage,$(TOP)/3_place.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/place.tcl)

# pictures of the placed top: everything, and the top's own cells alone
$(TOP)/3_place_picture.md5: $(TOP)/3_place.def $(TILE_LEF) flow/mlsd_top/picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(PICTURE_RUN))

$(TOP)/3_place.png $(TOP)/3_place_cells.png &: $(TOP)/3_place_picture.md5
	$(call run_stage,$(TOP)/3_place_picture.log,PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$(TOP)/3_place.png $(PICTURE_RUN) flow/mlsd_top/picture.tcl)

# 4 clock trees: core_clk and pclk, the tile clock trim, repair at SS and FF, legal placement
$(TOP)/4_cts.md5: $(TOP)/3_place.odb $(TOP_CLOCKED) $(TOP_SDC) flow/mlsd_top/clock.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(TOP)/4_cts.md5
	$(call run_stage,$(TOP)/4_cts.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/clock.tcl)

# 5 routing: global route on M2 to M7, repair on its wires, detailed route
$(TOP)/5_route.md5: $(TOP)/4_cts.odb $(TOP_CLOCKED) $(TOP_SDC) flow/mlsd_top/route.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/5_route.odb: $(TOP)/5_route.md5
	$(call run_stage,$(TOP)/5_route.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/route.tcl)

# ECO on the routed database: mends the last misses on extracted wires, and passes a clean route through
$(TOP)/5_eco.md5: $(TOP)/5_route.odb $(TOP_CLOCKED) $(TOP_SDC) flow/mlsd_top/eco.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/5_eco.odb: $(TOP)/5_eco.md5
	$(call run_stage,$(TOP)/5_eco.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/eco.tcl)

# 6 final database: fill, supplies, netlist, timing at SS and FF on extracted wires
$(TOP)/6_final.md5: $(TOP)/5_eco.odb $(TOP_CLOCKED) $(TOP_SDC) flow/mlsd_top/final.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.sdc &: $(TOP)/6_final.md5
	$(call run_stage,$(TOP)/6_final.log,$(TOP_ENV) $(PNR_RUN) flow/mlsd_top/final.tcl)

# GDS: the final DEF merged with the kit's cells and the tile's GDS
$(TOP)/6_final_gds.md5: $(TOP)/6_final.def $(TILE_LEF) $(TILE_GDS) flow/lib/gds.py FORCE
	$(call content_stamp,$(GDS_RUN))

$(TOP)/6_final.gds: $(TOP)/6_final_gds.md5
	$(call run_stage,$(TOP)/6_final_gds.log,$(GDS_RUN) flow/lib/gds.py -rd def_file=$(TOP)/6_final.def -rd block_lef=$(TILE_LEF) -rd block_gds=$(TILE_GDS) -rd block_name=mlsd_tile -rd gds_file=$@)

# picture of the routed top, small enough for the README
$(TOP)/6_final_picture.md5: $(TOP)/6_final.def $(TILE_LEF) flow/mlsd_top/final_picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(PICTURE_RUN))

$(TOP)/6_final.png: $(TOP)/6_final_picture.md5
	$(call run_stage,$(TOP)/6_final_picture.log,PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/mlsd_top/final_picture.tcl)

# hand-off views: the abstract with the SS timing model in one session, the FF model in another, each from
# constraints without the driving cells; the netlist, parasitics and constraints of the final database. The abstract
# is then fitted to the L, so the notch stays free.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/mlsd_top.lef $(TOP_VIEWS)/mlsd_top_ss.lib $(TOP_VIEWS)/mlsd_top_ff.lib \
	$(TOP_VIEWS)/mlsd_top.v $(TOP_VIEWS)/mlsd_top.spef $(TOP_VIEWS)/mlsd_top.sdc $(TOP_VIEWS)/mlsd_top.gds

$(TOP)/views_%.md5: $(TOP)/6_final.odb $(TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) flow/mlsd_top/views.tcl flow/mlsd_top/lef_outline.py FORCE
	$(call content_stamp,$(PNR_RUN))

$(TOP_VIEWS)/mlsd_top.lef $(TOP_VIEWS)/mlsd_top_ss.lib $(TOP_VIEWS)/mlsd_top.spef &: $(TOP)/views_ss.md5
	@mkdir -p $(TOP_VIEWS)
	$(call run_stage,$(TOP)/views_ss.log,$(TOP_ENV) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_top/views.tcl)
	python3 flow/mlsd_top/lef_outline.py $(TOP_VIEWS)/mlsd_top.lef $(TOP)/6_final.def

$(TOP_VIEWS)/mlsd_top_ff.lib: $(TOP)/views_ff.md5
	@mkdir -p $(TOP_VIEWS)
	$(call run_stage,$(TOP)/views_ff.log,$(TOP_ENV) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_top/views.tcl)

$(TOP_VIEWS)/mlsd_top.v: $(TOP)/6_final.v
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/mlsd_top.sdc: $(TOP)/6_final.sdc
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/mlsd_top.gds: $(TOP)/6_final.gds
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# The drop sources in the sign-off configuration are points on the bump pads of the floorplan: top-sources writes
# them there, and top-sources-check fails while they differ. M9 is thin, so one source at a bump's centre would
# overstate the drop: the floorplan lists the middle of each strap under a bump, fed along the 17 um it covers.
BUMP_SPREAD := -8,-4,0,4,8

top-sources: $(TOP)/2_floorplan.odb
	python3 flow/lib/drop_sources.py $(TOP)/2_floorplan_bumps.txt signoff/mlsd_top.common.toml --target top-sources --spread=$(BUMP_SPREAD) --update

top-sources-check: $(TOP)/2_floorplan.odb
	python3 flow/lib/drop_sources.py $(TOP)/2_floorplan_bumps.txt signoff/mlsd_top.common.toml --target top-sources --spread=$(BUMP_SPREAD) --check

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-picture: $(TOP)/3_place.png $(TOP)/6_final.png
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-views views: $(TOP_VIEW_FILES)
	@printf '%s\n' $(TOP_VIEW_FILES)
top: top-gds top-views top-picture top-sources-check $(TILE_LIB_TT)

clean-top:
	rm -rf $(TOP)/[1-6]_* $(TOP)/views_* $(TOP_VIEWS)
