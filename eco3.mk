# ECO 3 of mlsd_top, release 1.4: PRDATA, PREADY and PSLVERR are held low while the APB reset is asserted. The same
# patch and ECO stage go onto the released top of each grade, the standard grade's ECO 1 top and the 58 GBd grade's
# ECO 2 top, and both take ECO 1's patched RTL with this patch on it as their reference. The tiles are unchanged.
# Included after grade_58gbd_eco2.mk, whose variables it takes.

ECO3 := $(BUILD)/mlsd_top_eco3
G58E3_TOP := $(BUILD)/mlsd_top_58gbd_eco3
ECO3_PATCH := eco/eco3.patch
ECO3_SRC := $(ECO3)/src
ECO3_TOP_RTL := $(addprefix $(ECO3_SRC)/,$(TOP_RTL))

.PHONY: top-eco3 top-eco3-src top-eco3-synth top-eco3-route top-eco3-views grade-58gbd-eco3 grade-58gbd-eco3-route \
	grade-58gbd-eco3-views eco3 clean-eco3

# patched copy of the RTL and the bench: ECO 1's patch, then this one
$(ECO3)/src.md5: $(ECO1_PATCH) $(ECO3_PATCH) $(wildcard rtl/*.sv rtl/cells/*.sv tb/*.sv tb/*.rst) FORCE
	$(call content_stamp,patch -p1)

$(ECO3_SRC)/patched: $(ECO3)/src.md5
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC) && cp -r rtl tb $(ECO3_SRC)/
	patch -p1 -s -d $(ECO3_SRC) < $(ECO1_PATCH)
	patch -p1 -s -d $(ECO3_SRC) < $(ECO3_PATCH)
	@find $(ECO3_SRC) -name '*.orig' -delete
	@touch $@

$(ECO3_TOP_RTL): $(ECO3_SRC)/patched

# synthesis of the patched RTL, which sign-off's equivalence takes as the reference of both grades' ECO netlists
$(ECO3)/1_synth.md5: $(ECO3_TOP_RTL) $(TOP_SDC) $(TILE_LIB_SS) $(SYNTH_SCRIPT) flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(SYNTH_RUN))

$(ECO3)/1_synth.v: $(ECO3)/1_synth.md5
	$(call run_stage,$(ECO3)/1_synth.log,SYNTH_MACRO_LIBS=$(TILE_LIB_SS) $(SYNTH_RUN) mlsd_top $@ constraints/mlsd_top/func.sdc $(ECO3) $(ECO3_TOP_RTL))

# The ECO stage of one top: its folder, its start, the tile's views and whether the start holds SLVT cells.
ECO3_STAGE_INPUTS := $(TOP_SETUP) flow/lib/asap7_slvt.tcl flow/mlsd_top/eco_cells.tcl flow/mlsd_top/eco3.tcl

$(ECO3)/6_final.md5: $(ECO1)/6_final.odb $(ECO1)/6_final.spef $(TILE_VIEWS) $(TOP_SDC) $(ECO3_STAGE_INPUTS) FORCE
	$(call content_stamp,$(PNR_RUN))

$(ECO3)/6_final.odb $(ECO3)/6_final.def $(ECO3)/6_final.v $(ECO3)/6_final.sdc $(ECO3)/6_final.spef &: $(ECO3)/6_final.md5
	$(call run_stage,$(ECO3)/6_final.log,BUILD_DIR=$(ECO3) ECO_START=$(ECO1)/6_final.odb ECO_START_SPEF=$(ECO1)/6_final.spef \
		ECO_SDC=constraints/mlsd_top/func.sdc ECO_SLVT=0 $(PNR_RUN) flow/mlsd_top/eco3.tcl)

$(G58E3_TOP)/6_final.md5: $(G58E2_TOP)/6_final.odb $(G58E2_TOP)/6_final.spef $(G58_TILE_VIEWS) $(G58_TOP_SDC) $(ECO3_STAGE_INPUTS) FORCE
	$(call content_stamp,$(PNR_RUN))

$(G58E3_TOP)/6_final.odb $(G58E3_TOP)/6_final.def $(G58E3_TOP)/6_final.v $(G58E3_TOP)/6_final.sdc $(G58E3_TOP)/6_final.spef &: $(G58E3_TOP)/6_final.md5
	$(call run_stage,$(G58E3_TOP)/6_final.log,BUILD_DIR=$(G58E3_TOP) $(G58_TILE_ENV) ECO_START=$(G58E2_TOP)/6_final.odb \
		ECO_START_SPEF=$(G58E2_TOP)/6_final.spef ECO_SDC=constraints/mlsd_top/func_58gbd.sdc ECO_SLVT=1 $(PNR_RUN) flow/mlsd_top/eco3.tcl)

# GDS with the unchanged tile inside
$(ECO3)/6_final_gds.md5: $(ECO3)/6_final.def $(TILE_LEF) $(TILE_GDS) flow/lib/gds.py FORCE
	$(call content_stamp,$(GDS_RUN))

$(ECO3)/6_final.gds: $(ECO3)/6_final_gds.md5
	$(call run_stage,$(ECO3)/6_final_gds.log,$(GDS_RUN) flow/lib/gds.py -rd def_file=$(ECO3)/6_final.def -rd block_lef=$(TILE_LEF) -rd block_gds=$(TILE_GDS) -rd block_name=mlsd_tile -rd gds_file=$@)

$(G58E3_TOP)/6_final_gds.md5: $(G58E3_TOP)/6_final.def $(G58_TILE_LEF) $(G58_TILE_GDS) flow/lib/gds_slvt.py FORCE
	$(call content_stamp,$(GDS_RUN))

$(G58E3_TOP)/6_final.gds: $(G58E3_TOP)/6_final_gds.md5
	$(call run_stage,$(G58E3_TOP)/6_final_gds.log,$(GDS_RUN) flow/lib/gds_slvt.py -rd def_file=$(G58E3_TOP)/6_final.def -rd block_lef=$(G58_TILE_LEF) -rd block_gds=$(G58_TILE_GDS) -rd block_name=mlsd_tile -rd gds_file=$@)

# hand-off views, as for each start's top. No pin or outline changes, so each abstract must be its start's file byte
# for byte.
ECO3_VIEW_FILES := $(addprefix $(ECO3)/views/,mlsd_top.lef mlsd_top_ss.lib mlsd_top_ff.lib mlsd_top.v mlsd_top.spef mlsd_top.gds)
G58E3_VIEW_FILES := $(addprefix $(G58E3_TOP)/views/,mlsd_top.lef mlsd_top_ss.lib mlsd_top_ff.lib mlsd_top.v mlsd_top.spef mlsd_top.gds)

$(ECO3)/views_%.md5: $(ECO3)/6_final.odb $(TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) flow/mlsd_top/views.tcl flow/mlsd_top/lef_outline.py FORCE
	$(call content_stamp,$(PNR_RUN))

$(ECO3)/views/mlsd_top.lef $(ECO3)/views/mlsd_top_ss.lib $(ECO3)/views/mlsd_top.spef &: $(ECO3)/views_ss.md5 | $(ECO1)/views/mlsd_top.lef
	@mkdir -p $(ECO3)/views
	$(call run_stage,$(ECO3)/views_ss.log,BUILD_DIR=$(ECO3) TILE_INSERTION=$(TILE_INSERTION) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_top/views.tcl)
	python3 flow/mlsd_top/lef_outline.py $(ECO3)/views/mlsd_top.lef $(ECO3)/6_final.def
	@cmp -s $(ECO3)/views/mlsd_top.lef $(ECO1)/views/mlsd_top.lef || { echo "the ECO's top abstract differs from release 1.1's"; exit 1; }

$(ECO3)/views/mlsd_top_ff.lib: $(ECO3)/views_ff.md5
	@mkdir -p $(ECO3)/views
	$(call run_stage,$(ECO3)/views_ff.log,BUILD_DIR=$(ECO3) TILE_INSERTION=$(TILE_INSERTION) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_top/views.tcl)

$(G58E3_TOP)/views_%.md5: $(G58E3_TOP)/6_final.odb $(G58_TILE_VIEWS) $(TOP_SETUP) $(G58_TOP_SDC) flow/mlsd_top/grade_58gbd_views.tcl flow/mlsd_top/lef_outline.py FORCE
	$(call content_stamp,$(PNR_RUN))

$(G58E3_TOP)/views/mlsd_top.lef $(G58E3_TOP)/views/mlsd_top_ss.lib $(G58E3_TOP)/views/mlsd_top.spef &: $(G58E3_TOP)/views_ss.md5 | $(G58E2_VIEWS)/mlsd_top.lef
	@mkdir -p $(G58E3_TOP)/views
	$(call run_stage,$(G58E3_TOP)/views_ss.log,BUILD_DIR=$(G58E3_TOP) $(G58_TILE_ENV) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_top/grade_58gbd_views.tcl)
	python3 flow/mlsd_top/lef_outline.py $(G58E3_TOP)/views/mlsd_top.lef $(G58E3_TOP)/6_final.def
	@cmp -s $(G58E3_TOP)/views/mlsd_top.lef $(G58E2_VIEWS)/mlsd_top.lef || { echo "the ECO's top abstract differs from release 1.3's"; exit 1; }

$(G58E3_TOP)/views/mlsd_top_ff.lib: $(G58E3_TOP)/views_ff.md5
	@mkdir -p $(G58E3_TOP)/views
	$(call run_stage,$(G58E3_TOP)/views_ff.log,BUILD_DIR=$(G58E3_TOP) $(G58_TILE_ENV) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_top/grade_58gbd_views.tcl)

$(ECO3)/views/mlsd_top.v $(G58E3_TOP)/views/mlsd_top.v: %/views/mlsd_top.v: %/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO3)/views/mlsd_top.gds $(G58E3_TOP)/views/mlsd_top.gds: %/views/mlsd_top.gds: %/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# picture of the output gates and the reset buffer beside the APB pins
$(ECO3)/eco_area.md5: $(ECO3)/6_final.def $(TILE_LEF) flow/mlsd_top/eco_picture.tcl flow/lib/asap7.tcl FORCE
	$(call content_stamp,$(ECO_PICTURE_RUN))

$(ECO3)/eco_area.png: $(ECO3)/eco_area.md5
	$(call run_stage,$(ECO3)/eco_area.log,PICTURE_DEF=$(ECO3)/6_final.def PICTURE_CELLS='eco3_*' PICTURE_PNG=$@ $(ECO_PICTURE_RUN) flow/mlsd_top/eco_picture.tcl)

# delay from presetn to the APB outputs in func and shift, on each ECO 3 top
eco3_reset_outputs = $(call run_stage,$(basename $@).log,FLOW_THREADS=$(CHECK_THREADS) $(2) RESET_DB=$(1)/6_final.odb \
	RESET_SPEF=$(1)/6_final.spef RESET_MODE=$* RESET_SDC=constraints/mlsd_top/$*$(3).sdc RESET_SLVT=$(4) $(PNR_RUN) \
	flow/mlsd_top/reset_outputs.tcl)

$(ECO3)/reset_outputs/%.txt: $(ECO3)/6_final.odb $(TILE_VIEWS) $(TOP_SETUP) $(TOP_SDC) flow/mlsd_top/reset_outputs.tcl
	@mkdir -p $(@D)
	$(call eco3_reset_outputs,$(ECO3),,,0)
	@grep '^presetn to the APB outputs' $(basename $@).log > $@

$(G58E3_TOP)/reset_outputs/%.txt: $(G58E3_TOP)/6_final.odb $(G58_TILE_VIEWS) $(TOP_SETUP) $(G58_TOP_SDC) flow/mlsd_top/reset_outputs.tcl
	@mkdir -p $(@D)
	$(call eco3_reset_outputs,$(G58E3_TOP),$(G58_TILE_ENV),_58gbd,1)
	@grep '^presetn to the APB outputs' $(basename $@).log > $@

.PHONY: eco3-reset-outputs
eco3-reset-outputs: $(foreach top,$(ECO3) $(G58E3_TOP),$(foreach mode,func shift,$(top)/reset_outputs/$(mode).txt))
	@for file in $^; do echo "$$file: $$(cat $$file)"; done

top-eco3-src: $(ECO3_SRC)/patched
top-eco3-synth: $(ECO3)/1_synth.v
top-eco3-route: $(ECO3)/6_final.odb
top-eco3-views: $(ECO3_VIEW_FILES)
top-eco3: top-eco3-synth $(ECO3)/6_final.gds top-eco3-views $(ECO3)/eco_area.png
grade-58gbd-eco3-route: $(G58E3_TOP)/6_final.odb
grade-58gbd-eco3-views: $(G58E3_VIEW_FILES)
# The grade's sign-off also reads the patched sources and their synthesis.
grade-58gbd-eco3: top-eco3-synth $(G58E3_TOP)/6_final.gds grade-58gbd-eco3-views
eco3: top-eco3 grade-58gbd-eco3

clean-eco3:
	rm -rf $(ECO3) $(G58E3_TOP)
