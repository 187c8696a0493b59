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

.PHONY: handoff model-check-handoff model-check-handoff-cases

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

# timing model check
# The top's SS and FF models in a wrapper against its routed netlist and parasitics, under the hand-off constraints
# of func (scan in shift), each corner, mode and side in a session of its own.
MODEL_CHECK_DIR := $(BUILD)/verify/model_check
MODEL_CHECK_SESSION = MODEL_CHECK_THREADS=$(CHECK_THREADS) MODEL_CHECK_TILE_LEF=$(HANDOFF)/lef/mlsd_tile.lef \
	MODEL_CHECK_NETLIST=$(HANDOFF)/netlist/mlsd_top.v MODEL_CHECK_LEF=$(HANDOFF)/lef/mlsd_top.lef \
	MODEL_CHECK_WRAPPER_MODULE=mlsd_top_wrapper
MODEL_CHECK_INPUTS := $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS) lef/mlsd_top.lef lef/mlsd_tile.lef netlist/mlsd_top.v \
	spef/mlsd_top_ss.spef spef/mlsd_top_ff.spef sdc/mlsd_top_func.sdc sdc/mlsd_top_shift.sdc)
MODEL_CHECK_SCRIPTS := tests/model_check/port_timing.tcl tests/model_check/wrapper.py tests/model_check/compare.py

# $(call model_check_run,FOLDER,SS MODEL,FF MODEL)
# The routed session of each corner and mode runs first, since the model's session takes the arrival of the port
# budgets' reference registers from it.
model_check_run = rm -rf $(1) && mkdir -p $(1) && \
	for corner in ss ff; do \
		if [ $$corner = ss ]; then view=$(2); else view=$(3); fi; \
		$(PYTHON) tests/model_check/wrapper.py $$view $(1)/wrapper_$$corner.v --module mlsd_top_wrapper || exit 2; \
		for mode in func shift; do \
			for role in routed model; do \
				run=$(1)/$${role}_$${mode}_$$corner; \
				env $(MODEL_CHECK_SESSION) MODEL_CHECK_ROLE=$$role MODEL_CHECK_CORNER=$$corner \
					MODEL_CHECK_SDC=$(HANDOFF)/sdc/mlsd_top_$$mode.sdc MODEL_CHECK_RESULT=$$run.txt \
					MODEL_CHECK_TILE_LIB=$(HANDOFF)/lib/mlsd_tile_$$corner.lib \
					MODEL_CHECK_SPEF=$(HANDOFF)/spef/mlsd_top_$$corner.spef MODEL_CHECK_LIB=$$view \
					MODEL_CHECK_WRAPPER=$(1)/wrapper_$$corner.v \
					MODEL_CHECK_REFERENCE=$(1)/routed_$${mode}_$$corner.txt \
					$(TIMING_RUN) tests/model_check/port_timing.tcl > $$run.log 2>&1 || { tail -n 5 $$run.log; \
					echo "MODEL CHECK FAIL: the $$role session stopped, log in $$run.log"; exit 2; }; \
			done; \
		done; \
	done && \
	$(PYTHON) tests/model_check/compare.py $(1) | tee $(1)/compare.log; exit $${PIPESTATUS[0]}

model-check-handoff: $(MODEL_CHECK_INPUTS) $(MODEL_CHECK_SCRIPTS)
	@$(call model_check_run,$(MODEL_CHECK_DIR),$(HANDOFF)/lib/mlsd_top_ss.lib,$(HANDOFF)/lib/mlsd_top_ff.lib)

# Bad inputs: the FF model written in a session with both corners loaded, and the SS model given as the FF one.
# Each must fail the model check on FF rows alone, and fail the check of the views' corners.
MODEL_CHECK_CASE := $(MODEL_CHECK_DIR)_case

model-check-handoff-cases: $(MODEL_CHECK_INPUTS) $(MODEL_CHECK_SCRIPTS) flow/handoff/check_views.py \
		tests/cases/model_check/two_corner_model.tcl
	@mkdir -p $(MODEL_CHECK_CASE)
	@env $(TOP_ENV) FLOW_THREADS=$(CHECK_THREADS) CASE_SPEF_SS=$(HANDOFF)/spef/mlsd_top_ss.spef \
		CASE_SPEF_FF=$(HANDOFF)/spef/mlsd_top_ff.spef CASE_MODEL=$(MODEL_CHECK_CASE)/mlsd_top_ff.lib \
		$(TIMING_RUN) tests/cases/model_check/two_corner_model.tcl > $(MODEL_CHECK_CASE)/model.log 2>&1 \
		|| { tail -n 5 $(MODEL_CHECK_CASE)/model.log; echo "CASE two_corner_model FAIL: no model written"; exit 1; }
	@for case in two_corner_model slow_as_fast; do \
		if [ $$case = two_corner_model ]; then model=$(MODEL_CHECK_CASE)/mlsd_top_ff.lib; \
		else model=$(HANDOFF)/lib/mlsd_top_ss.lib; fi; \
		folder=$(MODEL_CHECK_CASE)/$$case; status=0; \
		( $(call model_check_run,$$folder,$(HANDOFF)/lib/mlsd_top_ss.lib,$$model) ) > /dev/null || status=$$?; \
		views=0; $(PYTHON) flow/handoff/check_views.py ss=$(HANDOFF)/lib/mlsd_top_ss.lib ff=$$model \
			> $$folder/views.log || views=$$?; \
		rows=$$(grep ' ff .*FAIL$$' $$folder/compare.log | awk '{print $$1 "/" $$4}' | xargs); \
		if [ $$status -eq 1 ] && [ -n "$$rows" ] && ! grep -q ' ss .*FAIL$$' $$folder/compare.log \
			&& [ $$views -eq 1 ] && grep -q '^VIEWS FAIL' $$folder/views.log; then \
			echo "CASE $$case PASS: the model check failed on FF rows $$rows, $$(tail -n 1 $$folder/views.log)"; \
		else echo "CASE $$case FAIL: model check exit $$status, views exit $$views, logs in $$folder"; exit 1; fi; \
	done
