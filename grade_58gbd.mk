# The 58 GBd grade: the same RTL and layout with core_clk at 827.5 ps. The tile is the routed standard tile after a
# timing ECO of LVT to SLVT swaps in place, with the same outline, pins, abstract and clock tree. The top is the
# routed ECO 1 top with the grade's tile in every slot, after a timing ECO of its own of the same kind. Included after
# eco.mk, whose variables it takes.

G58_TILE := $(BUILD)/mlsd_tile_58gbd
G58_TOP := $(BUILD)/mlsd_top_58gbd
G58_SDC_DIR := $(BUILD)/constraints_58gbd
G58_TILE_SDC := constraints/mlsd_tile/mlsd_tile_58gbd.sdc $(G58_SDC_DIR)/mlsd_tile/mlsd_tile.sdc
G58_TOP_SDC := $(foreach mode,func bypass shift,constraints/mlsd_top/$(mode)_58gbd.sdc $(G58_SDC_DIR)/mlsd_top/$(mode).sdc) \
	$(G58_SDC_DIR)/mlsd_top/mlsd_top.sdc
G58_TILE_SETUP := $(TILE_SETUP) flow/lib/asap7_slvt.tcl

G58_TILE_LEF := $(G58_TILE)/mlsd_tile.lef
G58_TILE_LIB_SS := $(G58_TILE)/mlsd_tile_ss.lib
G58_TILE_LIB_FF := $(G58_TILE)/mlsd_tile_ff.lib
G58_TILE_LIB_TT := $(G58_TILE)/mlsd_tile_tt.lib
G58_TILE_GDS := $(G58_TILE)/6_final.gds
G58_TILE_VIEWS := $(G58_TILE_LEF) $(G58_TILE_LIB_SS) $(G58_TILE_LIB_FF)

# The top's stages read the tile by these, in place of the standard tile's.
G58_TILE_ENV := TILE_LEF=$(G58_TILE_LEF) TILE_LIB_SS=$(G58_TILE_LIB_SS) TILE_LIB_FF=$(G58_TILE_LIB_FF) \
	TILE_LIB_TT=$(G58_TILE_LIB_TT)

# constraints
# The standard grade's files with the functional period line changed and a first line that says so. Each rule
# fails unless exactly that one line changed.
$(G58_SDC_DIR)/mlsd_tile/mlsd_tile.sdc: constraints/mlsd_tile/mlsd_tile.sdc
	@mkdir -p $(@D)
	@{ echo "# Written by make from $<, with the 58 GBd grade's functional period"; \
		sed -E 's/^(    set period) 903\.5$$/\1 827.5/' $<; } > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 2 || { echo "$<: no single functional period of 903.5 ps"; exit 1; }
	@mv $@.new $@

$(G58_SDC_DIR)/mlsd_top/mlsd_top.sdc: constraints/mlsd_top/mlsd_top.sdc
	@mkdir -p $(@D)
	@{ echo "# Written by make from $<, with the 58 GBd grade's functional period"; \
		sed -E 's/^(set core_period .* : )903\.5(\}\])$$/\1827.5\2/' $<; } > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 2 || { echo "$<: no single functional period of 903.5 ps"; exit 1; }
	@mv $@.new $@

$(G58_SDC_DIR)/mlsd_top/%.sdc: constraints/mlsd_top/%.sdc
	@mkdir -p $(@D)
	@{ echo "# Written by make from $<, unchanged"; cat $<; } > $@

.PHONY: grade-58gbd-constraints grade-58gbd grade-58gbd-tile grade-58gbd-tile-views grade-58gbd-top grade-58gbd-top-views \
	grade-58gbd-timing clean-grade-58gbd

# tile ECO on the routed standard tile: swaps, then timing at SS and FF on extracted wires
$(G58_TILE)/6_final.md5: $(TILE)/6_final.odb $(TILE)/6_final.spef $(G58_TILE_SETUP) $(G58_TILE_SDC) flow/mlsd_tile/grade_58gbd.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(G58_TILE)/6_final.odb $(G58_TILE)/6_final.def $(G58_TILE)/6_final.v $(G58_TILE)/6_final.spef $(G58_TILE)/6_final_insertion.txt &: $(G58_TILE)/6_final.md5
	$(call run_stage,$(G58_TILE)/6_final.log,BUILD_DIR=$(G58_TILE) ECO_START=$(TILE)/6_final.odb ECO_START_SPEF=$(TILE)/6_final.spef $(PNR_RUN) flow/mlsd_tile/grade_58gbd.tcl)
	@cmp -s $(G58_TILE)/6_final_insertion.txt $(TILE)/6_final_insertion.txt || { \
		echo "the grade's tile clock insertion differs from the standard tile's:"; \
		paste $(TILE)/6_final_insertion.txt $(G58_TILE)/6_final_insertion.txt; exit 1; }

# GDS with the kit's LVT and SLVT cells
$(G58_TILE)/6_final_gds.md5: $(G58_TILE)/6_final.def flow/lib/gds_slvt.py FORCE
	$(call content_stamp,$(GDS_RUN))

$(G58_TILE_GDS): $(G58_TILE)/6_final_gds.md5
	$(call run_stage,$(G58_TILE)/6_final_gds.log,$(GDS_RUN) flow/lib/gds_slvt.py -rd def_file=$(G58_TILE)/6_final.def -rd gds_file=$@)

# views: the abstract with the SS view, then FF and TT, each corner in a session of its own. The grade drops into
# the standard grade's top, so its abstract must equal the standard tile's, apart from the SLVT implant layers that
# the swapped cells add to its obstructions.
$(G58_TILE)/views_%.md5: $(G58_TILE)/6_final.odb $(G58_TILE_SETUP) $(G58_TILE_SDC) flow/mlsd_tile/grade_58gbd_views.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(G58_TILE_LEF) $(G58_TILE_LIB_SS) &: $(G58_TILE)/views_ss.md5 | $(TILE_LEF)
	$(call run_stage,$(G58_TILE)/views_ss.log,BUILD_DIR=$(G58_TILE) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_tile/grade_58gbd_views.tcl)
	@sed '/LAYER SLVT[NP] ;/,+1d' $(G58_TILE_LEF) | cmp -s - $(TILE_LEF) || { \
		echo "the grade's tile abstract differs from the standard tile's beyond the SLVT implants"; exit 1; }

$(G58_TILE_LIB_FF): $(G58_TILE)/views_ff.md5
	$(call run_stage,$(G58_TILE)/views_ff.log,BUILD_DIR=$(G58_TILE) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_tile/grade_58gbd_views.tcl)

$(G58_TILE_LIB_TT): $(G58_TILE)/views_tt.md5
	$(call run_stage,$(G58_TILE)/views_tt.log,BUILD_DIR=$(G58_TILE) VIEW_CORNER=tt $(PNR_RUN) flow/mlsd_tile/grade_58gbd_views.tcl)

# picture of the grade's tile with the swapped cells highlighted
# Highlights need the viewer's GUI, which runs offscreen here, and the script ends it itself.
$(G58_TILE)/6_final_picture.md5: $(G58_TILE)/6_final.def flow/mlsd_tile/grade_58gbd_picture.tcl flow/lib/asap7.tcl flow/lib/asap7_slvt.tcl FORCE
	$(call content_stamp,$(ECO_PICTURE_RUN))

$(G58_TILE)/6_final.png: $(G58_TILE)/6_final_picture.md5
	$(call run_stage,$(G58_TILE)/6_final_picture.log,PICTURE_DEF=$(G58_TILE)/6_final.def PICTURE_PNG=$@ $(ECO_PICTURE_RUN) flow/mlsd_tile/grade_58gbd_picture.tcl)

# top: the routed ECO 1 top after the grade's ECO, which swaps cells in place on its thinnest paths, merged with
# the grade's tile
$(G58_TOP)/6_final.md5: $(ECO1)/6_final.odb $(ECO1)/6_final.spef $(G58_TILE_VIEWS) $(TOP_SETUP) flow/lib/asap7_slvt.tcl $(G58_TOP_SDC) flow/mlsd_top/grade_58gbd.tcl FORCE
	$(call content_stamp,$(PNR_RUN))

$(G58_TOP)/6_final.odb $(G58_TOP)/6_final.def $(G58_TOP)/6_final.v $(G58_TOP)/6_final.sdc $(G58_TOP)/6_final.spef &: $(G58_TOP)/6_final.md5
	$(call run_stage,$(G58_TOP)/6_final.log,BUILD_DIR=$(G58_TOP) $(G58_TILE_ENV) ECO_START=$(ECO1)/6_final.odb ECO_START_SPEF=$(ECO1)/6_final.spef $(PNR_RUN) flow/mlsd_top/grade_58gbd.tcl)

$(G58_TOP)/6_final_gds.md5: $(G58_TOP)/6_final.def $(G58_TILE_LEF) $(G58_TILE_GDS) flow/lib/gds_slvt.py FORCE
	$(call content_stamp,$(GDS_RUN))

$(G58_TOP)/6_final.gds: $(G58_TOP)/6_final_gds.md5
	$(call run_stage,$(G58_TOP)/6_final_gds.log,$(GDS_RUN) flow/lib/gds_slvt.py -rd def_file=$(G58_TOP)/6_final.def -rd block_lef=$(G58_TILE_LEF) -rd block_gds=$(G58_TILE_GDS) -rd block_name=mlsd_tile -rd gds_file=$@)

# top hand-off views at 827.5 ps with the grade's tile
G58_VIEWS := $(G58_TOP)/views
G58_VIEW_FILES := $(G58_VIEWS)/mlsd_top.lef $(G58_VIEWS)/mlsd_top_ss.lib $(G58_VIEWS)/mlsd_top_ff.lib \
	$(G58_VIEWS)/mlsd_top.v $(G58_VIEWS)/mlsd_top.spef $(G58_VIEWS)/mlsd_top.gds

$(G58_TOP)/views_%.md5: $(G58_TOP)/6_final.odb $(G58_TILE_VIEWS) $(TOP_SETUP) $(G58_TOP_SDC) flow/mlsd_top/grade_58gbd_views.tcl flow/mlsd_top/lef_outline.py FORCE
	$(call content_stamp,$(PNR_RUN))

$(G58_VIEWS)/mlsd_top.lef $(G58_VIEWS)/mlsd_top_ss.lib $(G58_VIEWS)/mlsd_top.spef &: $(G58_TOP)/views_ss.md5
	@mkdir -p $(G58_VIEWS)
	$(call run_stage,$(G58_TOP)/views_ss.log,BUILD_DIR=$(G58_TOP) $(G58_TILE_ENV) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_top/grade_58gbd_views.tcl)
	python3 flow/mlsd_top/lef_outline.py $(G58_VIEWS)/mlsd_top.lef $(G58_TOP)/6_final.def

$(G58_VIEWS)/mlsd_top_ff.lib: $(G58_TOP)/views_ff.md5
	@mkdir -p $(G58_VIEWS)
	$(call run_stage,$(G58_TOP)/views_ff.log,BUILD_DIR=$(G58_TOP) $(G58_TILE_ENV) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_top/grade_58gbd_views.tcl)

$(G58_VIEWS)/mlsd_top.v: $(G58_TOP)/6_final.v
	@mkdir -p $(G58_VIEWS)
	cp $< $@

$(G58_VIEWS)/mlsd_top.gds: $(G58_TOP)/6_final.gds
	@mkdir -p $(G58_VIEWS)
	cp $< $@

# Every mode at SS and FF, one session each: release 1.1's routed tile and top at 827.5 ps (before) and the grade's
# after their ECOs (after). The tile has the modes func and shift, the top func, bypass and shift.
G58_TIMING_TILE := $(foreach side,before after,$(foreach mode,func shift,$(foreach corner,ss ff,$(G58_TILE)/timing/$(side)_$(mode)_$(corner).log)))
G58_TIMING_TOP := $(foreach side,before after,$(foreach mode,func bypass shift,$(foreach corner,ss ff,$(G58_TOP)/timing/$(side)_$(mode)_$(corner).log)))
G58_TILE_DB_before := $(TILE)/6_final.odb
G58_TILE_SPEF_before := $(TILE)/6_final.spef
G58_TILE_DB_after := $(G58_TILE)/6_final.odb
G58_TILE_SPEF_after := $(G58_TILE)/6_final.spef
G58_TOP_TILE_before := TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF)
G58_TOP_TILE_after := $(G58_TILE_ENV)
G58_TOP_DB_before := $(ECO1)/6_final.odb
G58_TOP_SPEF_before := $(ECO1)/6_final.spef
G58_TOP_DB_after := $(G58_TOP)/6_final.odb
G58_TOP_SPEF_after := $(G58_TOP)/6_final.spef

$(G58_TILE)/timing/%.log: $(G58_TILE)/6_final.odb flow/mlsd_tile/mode_timing.tcl $(G58_TILE_SETUP) $(G58_TILE_SDC)
	@mkdir -p $(@D)
	$(eval side := $(word 1,$(subst _, ,$*)))
	$(eval mode := $(word 2,$(subst _, ,$*)))
	$(eval corner := $(word 3,$(subst _, ,$*)))
	$(call run_stage,$(basename $@).run,FLOW_THREADS=$(CHECK_THREADS) TIMING_CORNER=$(corner) TIMING_MODE=$(mode) \
		TIMING_DB=$(G58_TILE_DB_$(side)) TIMING_SPEF=$(G58_TILE_SPEF_$(side)) TIMING_SDC=constraints/mlsd_tile/mlsd_tile_58gbd.sdc \
		TIMING_REPORT=$(basename $@).rpt $(PNR_RUN) flow/mlsd_tile/mode_timing.tcl)
	@grep -E '^$(mode) $(corner):' $(basename $@).run > $@

$(G58_TOP)/timing/%.log: $(G58_TOP)/6_final.odb $(G58_TILE_VIEWS) flow/mlsd_top/grade_58gbd_timing.tcl $(TOP_SETUP) $(G58_TOP_SDC)
	@mkdir -p $(@D)
	$(eval side := $(word 1,$(subst _, ,$*)))
	$(eval mode := $(word 2,$(subst _, ,$*)))
	$(eval corner := $(word 3,$(subst _, ,$*)))
	$(call run_stage,$(basename $@).run,FLOW_THREADS=$(CHECK_THREADS) $(G58_TOP_TILE_$(side)) TIMING_CORNER=$(corner) \
		TIMING_MODE=$(mode) TIMING_DB=$(G58_TOP_DB_$(side)) TIMING_SPEF=$(G58_TOP_SPEF_$(side)) \
		TIMING_SDC=constraints/mlsd_top/$(mode)_58gbd.sdc TIMING_REPORT=$(basename $@).rpt $(PNR_RUN) flow/mlsd_top/grade_58gbd_timing.tcl)
	@grep -E '^($(mode) $(corner):|[a-z_]+ +(max|min) )' $(basename $@).run > $@

# classes of the tile's failing setup paths at SS, before and after the ECO
$(G58_TILE)/timing/classes_%.txt: $(G58_TILE)/6_final.odb flow/mlsd_tile/path_classes.tcl $(G58_TILE_SETUP) $(G58_TILE_SDC)
	@mkdir -p $(@D)
	$(call run_stage,$(basename $@).run,FLOW_THREADS=$(CHECK_THREADS) TIMING_DB=$(G58_TILE_DB_$*) TIMING_SPEF=$(G58_TILE_SPEF_$*) \
		TIMING_SDC=constraints/mlsd_tile/mlsd_tile_58gbd.sdc $(PNR_RUN) flow/mlsd_tile/path_classes.tcl)
	@sed -n '/^class /,$$p' $(basename $@).run > $@

grade-58gbd-constraints: $(G58_TILE_SDC) $(G58_TOP_SDC)
grade-58gbd-tile: $(G58_TILE_GDS) $(G58_TILE_VIEWS) $(G58_TILE_LIB_TT) $(G58_TILE)/6_final.png
grade-58gbd-tile-views: $(G58_TILE_VIEWS) $(G58_TILE_LIB_TT)
grade-58gbd-top: $(G58_TOP)/6_final.gds
grade-58gbd-top-views: $(G58_VIEW_FILES)
grade-58gbd-timing: $(G58_TIMING_TILE) $(G58_TIMING_TOP) $(G58_TILE)/timing/classes_before.txt $(G58_TILE)/timing/classes_after.txt
	@cat $^
# The grade's top sign-off also reads ECO 1's patched sources and their synthesis.
grade-58gbd: grade-58gbd-constraints grade-58gbd-tile grade-58gbd-top grade-58gbd-top-views top-eco1-src \
	$(ECO1)/1_synth.v

clean-grade-58gbd:
	rm -rf $(G58_TILE) $(G58_TOP)
