# Hand-off to chip integration: both levels' layouts, abstracts, timing models, netlists and parasitics, the top's
# constraints of every mode and the tile's bit slices, gathered into build/handoff/ with a manifest. Included after
# flow/mlsd_top/block.mk, whose targets it takes.

PYTHON ?= python3
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func bypass shift
HANDOFF_LIBS := lib/mlsd_top_ss.lib lib/mlsd_top_ff.lib lib/mlsd_tile_ss.lib lib/mlsd_tile_tt.lib lib/mlsd_tile_ff.lib
HANDOFF_FILES := gds/mlsd_top.gds gds/mlsd_tile.gds lef/mlsd_top.lef lef/mlsd_tile.lef $(HANDOFF_LIBS) \
	netlist/mlsd_top.v netlist/mlsd_tile.v \
	spef/mlsd_top_ss.spef spef/mlsd_top_ff.spef spef/mlsd_tile_ss.spef spef/mlsd_tile_ff.spef \
	$(foreach mode,$(HANDOFF_MODES),sdc/mlsd_top_$(mode).sdc) slices/slices.tcl slices/placement.rpt

.PHONY: handoff

handoff: $(HANDOFF)/MANIFEST

# copies of the flow's files
# Each corner's parasitics come from the session that wrote its timing view.
handoff_copy = @mkdir -p $(@D) && cp $(1) $@

$(HANDOFF)/gds/mlsd_top.gds: $(TOP)/6_final.gds
	$(call handoff_copy,$<)
$(HANDOFF)/gds/mlsd_tile.gds: $(TILE_GDS)
	$(call handoff_copy,$<)
$(HANDOFF)/lef/mlsd_top.lef: $(TOP_VIEWS)/mlsd_top.lef
	$(call handoff_copy,$<)
$(HANDOFF)/lef/mlsd_tile.lef: $(TILE_LEF)
	$(call handoff_copy,$<)
$(HANDOFF)/lib/mlsd_top_ss.lib: $(TOP_VIEWS)/mlsd_top_ss.lib
	$(call handoff_copy,$<)
$(HANDOFF)/lib/mlsd_top_ff.lib: $(TOP_VIEWS)/mlsd_top_ff.lib
	$(call handoff_copy,$<)
$(HANDOFF)/lib/mlsd_tile_ss.lib: $(TILE_LIB_SS)
	$(call handoff_copy,$<)
$(HANDOFF)/lib/mlsd_tile_tt.lib: $(TILE_LIB_TT)
	$(call handoff_copy,$<)
$(HANDOFF)/lib/mlsd_tile_ff.lib: $(TILE_LIB_FF)
	$(call handoff_copy,$<)
$(HANDOFF)/netlist/mlsd_top.v: $(TOP)/6_final.v
	$(call handoff_copy,$<)
$(HANDOFF)/netlist/mlsd_tile.v: $(TILE)/6_final.v
	$(call handoff_copy,$<)
$(HANDOFF)/spef/mlsd_top_ss.spef: $(TOP_VIEWS)/mlsd_top.spef
	$(call handoff_copy,$<)
$(HANDOFF)/spef/mlsd_top_ff.spef: $(TOP_VIEWS)/mlsd_top_ff.lib
	$(call handoff_copy,$(TOP)/views_ff.spef)
$(HANDOFF)/spef/mlsd_tile_ss.spef: $(TILE_LIB_SS)
	$(call handoff_copy,$(TILE)/views_ss.spef)
$(HANDOFF)/spef/mlsd_tile_ff.spef: $(TILE_LIB_FF)
	$(call handoff_copy,$(TILE)/views_ff.spef)
$(HANDOFF)/slices/slices.tcl: flow/mlsd_tile/slices.tcl
	$(call handoff_copy,$<)

# constraints of each mode
# The mode's constraints are read on the routed top and written out whole, with the port budgets resolved to their
# reference registers, so that the files need neither the sign-off installation nor the project.
HANDOFF_SDC_INPUTS := constraints/mlsd_top/mlsd_top.sdc flow/handoff/constraints.tcl $(TOP)/6_final.odb \
	$(TOP_VIEWS)/mlsd_top.spef $(TOP_VIEWS)/mlsd_top_ff.lib $(TILE_VIEWS) $(TOP_SETUP)

$(HANDOFF)/sdc/mlsd_top_%.sdc: constraints/mlsd_top/%.sdc $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_stage,$(HANDOFF_WORK)/sdc_$*.log,$(TOP_ENV) FLOW_THREADS=$(CHECK_THREADS) HANDOFF_MODE=$* \
		HANDOFF_SPEF_SS=$(TOP_VIEWS)/mlsd_top.spef HANDOFF_SPEF_FF=$(TOP)/views_ff.spef HANDOFF_SDC=$@ \
		$(TIMING_RUN) flow/handoff/constraints.tcl)
	@! grep -n '^ *source\b' $@

# bit slices on the routed tile, held to their columns and rows by the project's slice check
$(HANDOFF)/slices/placement.rpt: $(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/3_place.odb $(TILE_SETUP) \
		flow/handoff/slices_report.tcl tests/flow/check_slices.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_stage,$(HANDOFF_WORK)/slices.log,$(TILE_ENV) FLOW_THREADS=$(CHECK_THREADS) HANDOFF_SLICES_REPORT=$@ \
		$(TIMING_RUN) flow/handoff/slices_report.tcl)
	$(PYTHON) tests/flow/check_slices.py --report $@ --def $(TILE)/6_final.def

# corners of the timing views: each header, and each corner's delays against the next slower one's
HANDOFF_VIEWS_CHECK := $(HANDOFF_WORK)/views_check.log

$(HANDOFF_VIEWS_CHECK): $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS)) flow/handoff/check_views.py
	@mkdir -p $(@D)
	@{ $(PYTHON) flow/handoff/check_views.py ss=$(HANDOFF)/lib/mlsd_top_ss.lib ff=$(HANDOFF)/lib/mlsd_top_ff.lib && \
		$(PYTHON) flow/handoff/check_views.py ss=$(HANDOFF)/lib/mlsd_tile_ss.lib tt=$(HANDOFF)/lib/mlsd_tile_tt.lib \
		ff=$(HANDOFF)/lib/mlsd_tile_ff.lib; } > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# The manifest names the commit and the SHA-256 of every file. It is written on every run, since the commit can
# change while the files do not. A file in the folder that the hand-off does not list stops it.
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_VIEWS_CHECK) FORCE
	@extra=$$(cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | \
		comm -23 - <(printf '%s\n' $(HANDOFF_FILES) | sort)); \
	if [ -n "$$extra" ]; then echo "handoff: files outside the hand-off in $(HANDOFF): $$extra"; exit 1; fi
	@{ echo "commit $$(git describe --always --dirty)"; cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $@.new
	@mv $@.new $@ && echo "$@: $$(head -n 1 $@), $(words $(HANDOFF_FILES)) files"
