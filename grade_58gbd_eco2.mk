# ECO 2 of the 58 GBd grade's top: LVT to SLVT swaps in place on the decision output paths of the routed release 1.2
# top, so that the chip meets the decision outputs' budget around the top's hand-off models, where the clock path
# that the decision registers share with the budgets' reference register earns no credit. Included after
# grade_58gbd.mk, whose variables it takes.

G58E2_TOP := $(BUILD)/mlsd_top_58gbd_eco2

# Targets, derived in the run record of ECO 2 and in doc/plan.rst (58 GBd grade, decision outputs). The model check
# holds every port group at or above the margin without the credit. The margin covers the largest difference seen,
# for the same group, between the model check, the routed top timed without the credit and flat timing of the top and
# its tiles, alone and with the tiles' shapes under the top's wires. On release 1.2 that was 5.0 ps (the decisions'
# setup at SS, -4.0 ps on the routed top against -9.0 ps flat), so the margin is the next whole picosecond above it.
# The ECO takes the decisions, timed on the routed top without the credit, to twice the margin at SS, so that the
# model check and every flat reading stay at or above the margin; their hold at FF may not fall below that figure.
ECO2_MARGIN_PS := 6
ECO2_SETUP_TARGET := 12
ECO2_HOLD_FLOOR := 12
G58E2_RUN := ECO2_SETUP_TARGET=$(ECO2_SETUP_TARGET) ECO2_HOLD_FLOOR=$(ECO2_HOLD_FLOOR) $(PNR_RUN)

.PHONY: grade-58gbd-eco2 grade-58gbd-eco2-top grade-58gbd-eco2-views grade-58gbd-eco2-paths clean-grade-58gbd-eco2

# the ECO on the routed grade top, then timing at SS and FF on extracted wires
$(G58E2_TOP)/6_final.md5: $(G58_TOP)/6_final.odb $(G58_TOP)/6_final.spef $(G58_TILE_VIEWS) $(TOP_SETUP) flow/lib/asap7_slvt.tcl \
		$(G58_TOP_SDC) flow/mlsd_top/grade_58gbd_eco2.tcl flow/mlsd_top/grade_session.tcl FORCE
	$(call content_stamp,$(G58E2_RUN))

$(G58E2_TOP)/6_final.odb $(G58E2_TOP)/6_final.def $(G58E2_TOP)/6_final.v $(G58E2_TOP)/6_final.sdc $(G58E2_TOP)/6_final.spef &: $(G58E2_TOP)/6_final.md5
	$(call run_stage,$(G58E2_TOP)/6_final.log,BUILD_DIR=$(G58E2_TOP) $(G58_TILE_ENV) ECO_START=$(G58_TOP)/6_final.odb ECO_START_SPEF=$(G58_TOP)/6_final.spef $(G58E2_RUN) flow/mlsd_top/grade_58gbd_eco2.tcl)

$(G58E2_TOP)/6_final_gds.md5: $(G58E2_TOP)/6_final.def $(G58_TILE_LEF) $(G58_TILE_GDS) flow/lib/gds_slvt.py FORCE
	$(call content_stamp,$(GDS_RUN))

$(G58E2_TOP)/6_final.gds: $(G58E2_TOP)/6_final_gds.md5
	$(call run_stage,$(G58E2_TOP)/6_final_gds.log,$(GDS_RUN) flow/lib/gds_slvt.py -rd def_file=$(G58E2_TOP)/6_final.def -rd block_lef=$(G58_TILE_LEF) -rd block_gds=$(G58_TILE_GDS) -rd block_name=mlsd_tile -rd gds_file=$@)

# hand-off views, as for release 1.2's top. The ECO moves no cell, pin or wire, so the abstract must be release 1.2's
# file byte for byte.
G58E2_VIEWS := $(G58E2_TOP)/views
G58E2_VIEW_FILES := $(G58E2_VIEWS)/mlsd_top.lef $(G58E2_VIEWS)/mlsd_top_ss.lib $(G58E2_VIEWS)/mlsd_top_ff.lib \
	$(G58E2_VIEWS)/mlsd_top.v $(G58E2_VIEWS)/mlsd_top.spef $(G58E2_VIEWS)/mlsd_top.gds

$(G58E2_TOP)/views_%.md5: $(G58E2_TOP)/6_final.odb $(G58_TILE_VIEWS) $(TOP_SETUP) $(G58_TOP_SDC) flow/mlsd_top/grade_58gbd_views.tcl flow/mlsd_top/lef_outline.py FORCE
	$(call content_stamp,$(PNR_RUN))

$(G58E2_VIEWS)/mlsd_top.lef $(G58E2_VIEWS)/mlsd_top_ss.lib $(G58E2_VIEWS)/mlsd_top.spef &: $(G58E2_TOP)/views_ss.md5 | $(G58_VIEWS)/mlsd_top.lef
	@mkdir -p $(G58E2_VIEWS)
	$(call run_stage,$(G58E2_TOP)/views_ss.log,BUILD_DIR=$(G58E2_TOP) $(G58_TILE_ENV) VIEW_CORNER=ss $(PNR_RUN) flow/mlsd_top/grade_58gbd_views.tcl)
	python3 flow/mlsd_top/lef_outline.py $(G58E2_VIEWS)/mlsd_top.lef $(G58E2_TOP)/6_final.def
	@cmp -s $(G58E2_VIEWS)/mlsd_top.lef $(G58_VIEWS)/mlsd_top.lef || { \
		echo "the ECO's top abstract differs from release 1.2's"; exit 1; }

$(G58E2_VIEWS)/mlsd_top_ff.lib: $(G58E2_TOP)/views_ff.md5
	@mkdir -p $(G58E2_VIEWS)
	$(call run_stage,$(G58E2_TOP)/views_ff.log,BUILD_DIR=$(G58E2_TOP) $(G58_TILE_ENV) VIEW_CORNER=ff $(PNR_RUN) flow/mlsd_top/grade_58gbd_views.tcl)

$(G58E2_VIEWS)/mlsd_top.v: $(G58E2_TOP)/6_final.v
	@mkdir -p $(G58E2_VIEWS)
	cp $< $@

$(G58E2_VIEWS)/mlsd_top.gds: $(G58E2_TOP)/6_final.gds
	@mkdir -p $(G58E2_VIEWS)
	cp $< $@

# picture of the east of the top, with the swapped cells and the decision output registers highlighted
# Highlights need the viewer's GUI, which runs offscreen here, and the script ends it itself.
$(G58E2_TOP)/6_final_picture.md5: $(G58E2_TOP)/6_final.def $(G58_TILE_LEF) flow/mlsd_top/grade_58gbd_eco2_picture.tcl \
		flow/lib/asap7.tcl flow/lib/asap7_slvt.tcl FORCE
	$(call content_stamp,$(ECO_PICTURE_RUN))

$(G58E2_TOP)/6_final.png: $(G58E2_TOP)/6_final_picture.md5
	$(call run_stage,$(G58E2_TOP)/6_final_picture.log,PICTURE_DEF=$(G58E2_TOP)/6_final.def PICTURE_SWAPS=$(G58E2_TOP)/6_final_swaps.txt TILE_LEF=$(G58_TILE_LEF) PICTURE_PNG=$@ $(ECO_PICTURE_RUN) flow/mlsd_top/grade_58gbd_eco2_picture.tcl)

# the worst decision output and sample input paths split into their parts, before and after the ECO
G58E2_PATHS_DB_before := $(G58_TOP)/6_final.odb
G58E2_PATHS_SPEF_before := $(G58_TOP)/6_final.spef
G58E2_PATHS_DB_after := $(G58E2_TOP)/6_final.odb
G58E2_PATHS_SPEF_after := $(G58E2_TOP)/6_final.spef

$(G58E2_TOP)/paths/%.txt: $(G58E2_TOP)/6_final.odb $(G58_TILE_VIEWS) $(TOP_SETUP) $(G58_TOP_SDC) flow/mlsd_top/port_paths.tcl \
		flow/mlsd_top/grade_session.tcl
	@mkdir -p $(@D)
	$(call run_stage,$(basename $@).log,FLOW_THREADS=$(CHECK_THREADS) $(G58_TILE_ENV) PATHS_DB=$(G58E2_PATHS_DB_$*) \
		PATHS_SPEF=$(G58E2_PATHS_SPEF_$*) PATHS_REPORT=$@ $(PNR_RUN) flow/mlsd_top/port_paths.tcl)

grade-58gbd-eco2-top: $(G58E2_TOP)/6_final.gds $(G58E2_TOP)/6_final.png
grade-58gbd-eco2-views: $(G58E2_VIEW_FILES)
grade-58gbd-eco2-paths: $(G58E2_TOP)/paths/before.txt $(G58E2_TOP)/paths/after.txt
	@for side in before after; do echo "$$side:"; sed -n '1,/^$$/p' $(G58E2_TOP)/paths/$$side.txt; done
# The ECO's sign-off also reads ECO 1's patched sources and their synthesis.
grade-58gbd-eco2: grade-58gbd-eco2-top grade-58gbd-eco2-views top-eco1-src $(ECO1)/1_synth.v

clean-grade-58gbd-eco2:
	rm -rf $(G58E2_TOP)
