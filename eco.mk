# ECO 1 of mlsd_top, release 1.1: read-as-zero for unmapped reads and the revision in CONFIG. The release 1.0 RTL,
# bench and flow stay as they are. The patch in eco/ is applied to a copy of rtl/ and tb/, whose RTL is synthesized
# for equivalence, and a scripted stage edits the routed 1.0 top into build/mlsd_top_eco1/. The tile is unchanged.
# Included after flow/mlsd_top/block.mk, whose variables it takes.

ECO1 := $(BUILD)/mlsd_top_eco1
ECO1_PATCH := eco/eco1.patch
ECO1_SRC := $(ECO1)/src
ECO1_START := $(TOP)/6_final.odb
ECO1_TOP_RTL := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_TILE_RTL := $(TILE_RTL)
ECO1_VIEWS := $(ECO1)/views
ECO1_ENV := BUILD_DIR=$(ECO1) TILE_INSERTION=$(TILE_INSERTION) ECO_START=$(ECO1_START)

.PHONY: top-eco1-picture top-eco1 top-eco1-src top-eco1-synth top-eco1-route top-eco1-gds top-eco1-views top-eco1-timing clean-top-eco1

# patched copy of the RTL and the bench
$(ECO1)/src.md5: $(ECO1_PATCH) $(wildcard rtl/*.sv rtl/cells/*.sv tb/*.sv tb/*.rst) FORCE
	$(call content_stamp,patch -p1)

$(ECO1_SRC)/patched: $(ECO1)/src.md5
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	@find $(ECO1_SRC) -name '*.orig' -delete
	@touch $@

$(ECO1_TOP_RTL): $(ECO1_SRC)/patched

# synthesis of the patched RTL, which sign-off's equivalence takes as the reference of the ECO's netlist
$(ECO1)/1_synth.md5: $(ECO1_TOP_RTL) $(TOP_SDC) $(TILE_LIB_SS) $(SYNTH_SCRIPT) flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(SYNTH_RUN))

$(ECO1)/1_synth.v: $(ECO1)/1_synth.md5
	$(call run_stage,$(ECO1)/1_synth.log,SYNTH_MACRO_LIBS=$(TILE_LIB_SS) $(SYNTH_RUN) mlsd_top $@ constraints/mlsd_top/func.sdc $(ECO1) $(ECO1_TOP_RTL))

# the ECO stage on the routed 1.0 top: gates, fill, incremental route, final database and timing
$(ECO1)/6_final.md5: $(ECO1_START) $(TOP_CLOCKED) $(TOP_SDC) flow/mlsd_top/eco1.tcl flow/mlsd_top/eco_cells.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.sdc $(ECO1)/6_final.spef &: $(ECO1)/6_final.md5
	$(call run_stage,$(ECO1)/6_final.log,$(ECO1_ENV) $(PNR_RUN) flow/mlsd_top/eco1.tcl)

# GDS with the unchanged tile inside
$(ECO1)/6_final_gds.md5: $(ECO1)/6_final.def $(TILE_LEF) $(TILE_GDS) flow/lib/gds.py FORCE
	$(call content_stamp,$(GDS_RUN))

$(ECO1)/6_final.gds: $(ECO1)/6_final_gds.md5
	$(call run_stage,$(ECO1)/6_final_gds.log,$(GDS_RUN) flow/lib/gds.py -rd def_file=$(ECO1)/6_final.def -rd block_lef=$(TILE_LEF) -rd block_gds=$(TILE_GDS) -rd block_name=mlsd_tile -rd gds_file=$@)

$(ECO1)/6_final_picture.md5: $(ECO1)/6_final.def $(TILE_LEF) flow/mlsd_top/final_picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(PICTURE_RUN))

$(ECO1)/6_final.png: $(ECO1)/6_final_picture.md5
	$(call run_stage,$(ECO1)/6_final_picture.log,PICTURE_DEF=$(ECO1)/6_final.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/mlsd_top/final_picture.tcl)

# hand-off views, as the 1.0 top's
ECO1_VIEW_FILES := $(ECO1_VIEWS)/mlsd_top.lef $(ECO1_VIEWS)/mlsd_top_ss.lib $(ECO1_VIEWS)/mlsd_top_ff.lib \
	$(ECO1_VIEWS)/mlsd_top.v $(ECO1_VIEWS)/mlsd_top.spef $(ECO1_VIEWS)/mlsd_top.sdc $(ECO1_VIEWS)/mlsd_top.gds

$(ECO1)/views_%.md5: $(ECO1)/6_final.odb $(TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) flow/mlsd_top/views.tcl flow/mlsd_top/lef_outline.py FORCE
	$(call content_stamp,$(PNR_RUN))

$(ECO1_VIEWS)/mlsd_top.lef $(ECO1_VIEWS)/mlsd_top_ss.lib $(ECO1_VIEWS)/mlsd_top.spef &: $(ECO1)/views_ss.md5
	@mkdir -p $(ECO1_VIEWS)
	$(call run_stage,$(ECO1)/views_ss.log,$(ECO1_ENV) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_top/views.tcl)
	python3 flow/mlsd_top/lef_outline.py $(ECO1_VIEWS)/mlsd_top.lef $(ECO1)/6_final.def

$(ECO1_VIEWS)/mlsd_top_ff.lib: $(ECO1)/views_ff.md5
	@mkdir -p $(ECO1_VIEWS)
	$(call run_stage,$(ECO1)/views_ff.log,$(ECO1_ENV) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_top/views.tcl)

$(ECO1_VIEWS)/mlsd_top.v: $(ECO1)/6_final.v
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/mlsd_top.sdc: $(ECO1)/6_final.sdc
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/mlsd_top.gds: $(ECO1)/6_final.gds
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

# Every mode at SS and FF, one session each, on the 1.0 top (before) and the ECO top (after).
ECO1_TIMING := $(foreach side,before after,$(foreach mode,func bypass shift,$(foreach corner,ss ff,$(ECO1)/timing/$(side)_$(mode)_$(corner).log)))
ECO1_TIMING_DB_before := $(TOP)/6_final.odb
ECO1_TIMING_SPEF_before := $(TOP)/6_final.spef
ECO1_TIMING_DB_after := $(ECO1)/6_final.odb
ECO1_TIMING_SPEF_after := $(ECO1)/6_final.spef

$(ECO1)/timing/%.log: $(ECO1)/6_final.odb flow/mlsd_top/mode_timing.tcl $(TOP_SETUP) $(TOP_SDC) constraints/mlsd_top/bypass.sdc constraints/mlsd_top/shift.sdc
	@mkdir -p $(@D)
	$(eval side := $(word 1,$(subst _, ,$*)))
	$(eval mode := $(word 2,$(subst _, ,$*)))
	$(eval corner := $(word 3,$(subst _, ,$*)))
	$(call run_stage,$(basename $@).run,FLOW_THREADS=$(CHECK_THREADS) TIMING_CORNER=$(corner) TIMING_MODE=$(mode) \
		TIMING_DB=$(ECO1_TIMING_DB_$(side)) TIMING_SPEF=$(ECO1_TIMING_SPEF_$(side)) TIMING_SDC=constraints/mlsd_top/$(mode).sdc \
		TIMING_REPORT=$(basename $@).rpt $(PNR_RUN) flow/mlsd_top/mode_timing.tcl)
	@grep -E '^($(mode) $(corner):|[a-z_]+ +(max|min) )' $(basename $@).run > $@

top-eco1-src: $(ECO1_SRC)/patched
top-eco1-synth: $(ECO1)/1_synth.v
top-eco1-route: $(ECO1)/6_final.odb
top-eco1-gds: $(ECO1)/6_final.gds
top-eco1-views: $(ECO1_VIEW_FILES)
top-eco1-timing: $(ECO1_TIMING)
	@cat $^
top-eco1: top-eco1-synth top-eco1-gds top-eco1-views $(ECO1)/6_final.png $(ECO1)/eco_area.png

clean-top-eco1:
	rm -rf $(ECO1)

# picture of the changed area of the register bank
# Highlights need the viewer's GUI, which runs offscreen here, and the script ends it itself.
ECO_PICTURE_RUN := $(subst -exit,-gui,$(PICTURE_RUN))

$(ECO1)/eco_area.md5: $(ECO1)/6_final.def $(TILE_LEF) flow/mlsd_top/eco_picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(ECO_PICTURE_RUN))

$(ECO1)/eco_area.png: $(ECO1)/eco_area.md5
	$(call run_stage,$(ECO1)/eco_area.log,PICTURE_DEF=$(ECO1)/6_final.def PICTURE_CELLS='eco1_address_* eco1_config_*' PICTURE_PNG=$@ $(ECO_PICTURE_RUN) flow/mlsd_top/eco_picture.tcl)

top-eco1-picture: $(ECO1)/eco_area.png
