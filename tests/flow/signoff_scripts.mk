# Checks that sign-off leaves to the project: equivalence of the routed netlists, scan shift through every chain,
# flat timing across the hierarchy and the flow's CI gate, each with the bad inputs that must fail it

include tools/equiv.mk
include tools/timing.mk
include tools/scan.mk

PYTHON ?= python3
VERIFY := $(BUILD)/verify

# SLVT cells
# A netlist that holds SLVT cells (the 58 GBd grade's tile) needs the kit's SLVT views beside the LVT ones. They are
# added only then, so that an LVT netlist is checked exactly as before.
SLVT_LIBERTY := $(shell echo 'source flow/lib/asap7.tcl; source flow/lib/asap7_slvt.tcl; puts [kit_slvt_liberty ss]' | FLOW_HOME=$(FLOW_HOME) tclsh)

# $(call holds_slvt,FILES): a shell test, true where a file holds an SLVT cell
holds_slvt = grep -q -E '\w_ASAP7_75t_SL\s' $(1)

# The top and tile that the checks read, with their RTL, and the ending of the constraint files of the grade (empty
# for the standard grade). A make of another top's or grade's checks sets these on its command line, together with
# VERIFY.
CHECK_TOP := $(TOP)
CHECK_TOP_RTL := $(TOP_RTL)
CHECK_TILE := $(TILE)
CHECK_TILE_RTL := $(TILE_RTL)
CHECK_GRADE :=

.PHONY: ci-flow-checks signoff-scripts signoff-scripts-cases equiv equiv-tile equiv-top equiv-cases equiv-case-tile equiv-case-top

# CI runs the gate and the proofs after the flow; make signoff runs them all
ci-flow-checks: flow-gate equiv
signoff-scripts: flow-gate equiv scan-shift flat-timing
signoff-scripts-cases: flow-gate-cases equiv-cases scan-shift-cases flat-timing-cases

# equivalence
# Each level's last netlist against its RTL, in functional mode: scan_en (and scan_mode at the top) held low, the
# scan outputs taken off both sides. At the top the tiles are black boxes compared at their pins, since each tile
# has its own proof.
EQUIV_NETLIST_tile := $(CHECK_TILE)/6_final.v
EQUIV_CLOCKS_tile := clk
EQUIV_CONSTANTS_tile := scan_en: 0
EQUIV_BOXES_tile :=
EQUIV_RTL_tile := $(TILE_RTL)

# $(call equiv_top_rtl,TOP RTL,TILE RTL): the top's files, then the tile's files whose names the top's list lacks.
# Names count rather than paths, since a patched copy of the top's RTL keeps the package under the same name.
equiv_top_rtl = $(1) $(foreach file,$(2),$(if $(filter $(notdir $(file)),$(notdir $(1))),,$(file)))

EQUIV_NETLIST_top := $(CHECK_TOP)/6_final.v
EQUIV_CLOCKS_top := core_clk, pclk
EQUIV_CONSTANTS_top := scan_en: 0, scan_mode: 0
EQUIV_BOXES_top := mlsd_tile
EQUIV_RTL_top := $(call equiv_top_rtl,$(CHECK_TOP_RTL),$(CHECK_TILE_RTL))

# $(call equiv_level,LEVEL,FOLDER,EDIT): the netlist copy without fill, taps and scan outputs, with an edit for a
# bad case, then the proof
equiv_level = rm -rf $(2) && mkdir -p $(2)/in && \
	$(PYTHON) tests/flow/netlist_edit.py $(EQUIV_NETLIST_$(1)) $(2)/in/net.v --strip --remove-outputs mlsd_$(1) scan_out $(3) && \
	{ ! $(call holds_slvt,$(2)/in/net.v) || export EQUIV_LIBS="$$EQUIV_LIBS $(SLVT_LIBERTY)"; } && \
	$(call equiv_check,$(2),mlsd_$(1),$(EQUIV_CLOCKS_$(1)),$(EQUIV_CONSTANTS_$(1)),$(EQUIV_BOXES_$(1)),$(EQUIV_RTL_$(1)))

equiv: equiv-tile equiv-top

equiv-tile equiv-top: equiv-%:
	@$(call equiv_level,$*,$(VERIFY)/equiv_$*)

# A copy with one gate swapped must end as a difference (exit 1), not as a proof or as no answer.
equiv-cases: equiv-case-tile equiv-case-top

equiv-case-tile equiv-case-top: equiv-case-%:
	@case=tests/cases/equiv/$*_gate_swap.args; status=0; \
	$(call equiv_level,$*,$(VERIFY)/equiv_$*_case,$$(cat $$case)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "CASE $$case PASS: the check failed as expected"; \
	else echo "CASE $$case FAIL: exit $$status where a difference was expected"; exit 1; fi

# flat timing
# The top's final netlist with the tile's in each of the twelve places, every level's parasitics (the tile's under
# each instance), and the top's constraints of each mode, SS setup and FF hold. Each mode and corner is a session
# of its own, and they run one after another.
FLAT_DIR := $(VERIFY)/flat_timing
FLAT_MODES := func bypass shift
FLAT_INPUTS = FLAT_THREADS=$(CHECK_THREADS) FLAT_TILE_NETLIST=$(CHECK_TILE)/6_final.v FLAT_TILE_SPEF=$(CHECK_TILE)/6_final.spef \
	FLAT_TOP_NETLIST=$(CHECK_TOP)/6_final.v FLAT_TOP_SPEF=$(CHECK_TOP)/6_final.spef

# $(call flat_session,MODE,CORNER,SDC,FOLDER)
flat_session = mkdir -p $(4) && env $(FLAT_INPUTS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_DIR=$(4) \
	$(TIMING_RUN) tests/flow/flat_timing.tcl > $(4)/run.log 2>&1

.PHONY: flat-timing flat-timing-cases

flat-timing:
	@failed=; for mode in $(FLAT_MODES); do for corner in ss ff; do \
		folder=$(FLAT_DIR)/$$mode/$$corner; start=$$(date +%s); status=0; \
		$(call flat_session,$$mode,$$corner,constraints/mlsd_top/$${mode}$(CHECK_GRADE).sdc,$$folder) || status=$$?; \
		grep -E "^($$mode $$corner:|FAIL|no parasitics|  (un)?clocked)" $$folder/run.log; \
		if [ $$status -eq 0 ] && grep -q '^FLAT PASS' $$folder/run.log; then \
			echo "$$mode $$corner: passed in $$(( $$(date +%s) - start )) s"; \
		else tail -n 5 $$folder/run.log; failed="$$failed $$mode/$$corner"; fi; \
	done; done; \
	if [ -z "$$failed" ]; then echo "FLAT PASS: logs in $(FLAT_DIR)"; \
	else echo "FLAT FAIL:$$failed, logs in $(FLAT_DIR)"; exit 1; fi

# $(call flat_case,SDC,MODE,CORNER,PATTERN): bad constraints, which must fail the session with a line that matches
flat_case = folder=$(FLAT_DIR)_case/$(basename $(notdir $(1)))/$(3); status=0; \
	$(call flat_session,$(2),$(3),$(1),$$folder) || status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '^FAIL: $(2) $(3): $(4)' $$folder/run.log; then \
		echo "CASE $(1) at $(3) PASS: the check failed as expected: $$(grep -m1 -E '^FAIL: $(2) $(3): $(4)' $$folder/run.log)"; \
	else echo "CASE $(1) at $(3) FAIL: exit $$status, log in $$folder/run.log"; exit 1; fi

# One path inside a tile bound below its delay must fail setup there. In bypass, one tile's clock left running and
# one hub register without a clock must each show in the unclocked registers. In shift, a chain path into a tile
# bound below its delay must fail setup, and one out of a tile bound above its delay must fail hold.
flat-timing-cases:
	@$(call flat_case,tests/cases/flat_timing/tile_path_budget.sdc,func,ss,inside_tiles: setup slack -)
	@$(call flat_case,tests/cases/flat_timing/bypass_tile_clock_running.sdc,bypass,ss,[1-9][0-9]* registers clocked .* [1-9][0-9]* unclocked)
	@$(call flat_case,tests/cases/flat_timing/shift_chain_budget.sdc,shift,ss,chain_into_tiles: setup slack -)
	@$(call flat_case,tests/cases/flat_timing/shift_chain_budget.sdc,shift,ff,chain_out_of_tiles: hold slack -)

# scan shift
# Every chain of the top with the tiles in place, shifted at 5 ns with scan_en and scan_mode high. The length and
# inversion that each chain must show come from tracing it through both final netlists (every scan flop inverts,
# and so does any inverter on the way), and every scan flop must lie on exactly one chain.
SCAN_DIR := $(VERIFY)/scan_shift
SCAN_CHAINS := 79
SCAN_LIBERTY := $(shell echo 'source flow/lib/asap7.tcl; puts [kit_liberty ss]' | FLOW_HOME=$(FLOW_HOME) tclsh)
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TOOL := $(PYTHON) tests/scan/scan_shift.py
SCAN_BENCH := tests/scan/mlsd_scan_shift_tb.sv

# $(call scan_netlists,FOLDER,TOP EDIT): netlist copies without fill and taps, an edit of the top's for a bad case,
# the cell models and the patterns
scan_netlists = rm -rf $(1) && mkdir -p $(1) && \
	$(PYTHON) tests/flow/netlist_edit.py $(CHECK_TILE)/6_final.v $(1)/tile.v --strip && \
	$(PYTHON) tests/flow/netlist_edit.py $(CHECK_TOP)/6_final.v $(1)/top.v --strip $(2) && \
	$(SCAN_TOOL) models --kit-models $(SCAN_KIT_MODELS) --suffix L $$($(call holds_slvt,$(1)/tile.v $(1)/top.v) && echo SL) \
		--output $(1)/cells.v && \
	$(SCAN_TOOL) patterns --chains $(SCAN_CHAINS) --output $(1)/patterns.mem

# $(call scan_trace,FOLDER)
scan_trace = $(SCAN_TOOL) trace --top-netlist $(1)/top.v --block-netlist $(1)/tile.v \
	--liberty $(SCAN_LIBERTY) $$($(call holds_slvt,$(1)/tile.v $(1)/top.v) && echo $(SLVT_LIBERTY)) \
	--chains $(SCAN_CHAINS) --output $(1)/expected.json

# $(call scan_run,FOLDER,EXPECTED): the shift, then what came out against what went in
scan_run = { $(call scan_sim,mlsd_scan_shift_tb,$(1)/cells.v $(1)/tile.v $(1)/top.v $(SCAN_BENCH) \
	+patterns=$(1)/patterns.mem +outputs=$(1)/outputs.txt) > $(1)/run.log 2>&1 && grep -q '^SHIFT DONE' $(1)/run.log \
	|| { tail -n 10 $(1)/run.log; echo "SCAN FAIL: the simulation did not finish, log in $(1)/run.log"; false; }; } && \
	$(SCAN_TOOL) compare --expected $(2) --patterns $(1)/patterns.mem --outputs $(1)/outputs.txt > $(1)/compare.log; \
	status=$$?; grep -E 'FAIL|PASS' $(1)/compare.log; exit $$status

.PHONY: scan-shift scan-shift-cases

scan-shift:
	@$(call scan_netlists,$(SCAN_DIR)) && $(call scan_trace,$(SCAN_DIR)) && $(call scan_run,$(SCAN_DIR),$(SCAN_DIR)/expected.json)

# One scan input of the top tied to its flop's data input breaks one chain. Tracing that copy must fail, and so must
# its shift against the chains of the good netlists.
scan-shift-cases: scan-shift
	@case=tests/cases/scan/top_chain_broken.args; folder=$(SCAN_DIR)_case; \
	$(call scan_netlists,$$folder,$$(cat $$case)) || exit 1; \
	trace=0; $(call scan_trace,$$folder) || trace=$$?; \
	shift=0; ( $(call scan_run,$$folder,$(SCAN_DIR)/expected.json) ) || shift=$$?; \
	if [ $$trace -ne 0 ] && [ $$shift -ne 0 ] && grep -q '^FAIL: chain' $$folder/compare.log; then \
		echo "CASE $$case PASS: tracing and shifting both failed as expected"; \
	else echo "CASE $$case FAIL: trace exit $$trace, shift exit $$shift, logs in $$folder"; exit 1; fi
	@# A tile clock gate whose test enable is tied low leaves the chains whole, so tracing passes, but the gate closes
	@# whenever the shifted bits load the bypass flops that drive its enable, and the tile's chains lose bits.
	@case=tests/cases/scan/gate_test_enable_low.args; folder=$(SCAN_DIR)_gate; \
	$(call scan_netlists,$$folder,$$(cat $$case)) || exit 1; \
	$(call scan_trace,$$folder) || { echo "CASE $$case FAIL: tracing failed, log in $$folder"; exit 1; }; \
	shift=0; ( $(call scan_run,$$folder,$$folder/expected.json) ) || shift=$$?; \
	if [ $$shift -ne 0 ] && grep -q '^FAIL: chain' $$folder/compare.log; then \
		echo "CASE $$case PASS: shifting failed as expected: $$(grep -m1 '^FAIL: chain' $$folder/compare.log)"; \
	else echo "CASE $$case FAIL: shift exit $$shift, logs in $$folder"; exit 1; fi

# flow gate
# What each level's final stage reported (slack at SS and FF, its constraint warnings, the router's violations),
# and a query of the final database for what it did not (unconstrained endpoints, placement, supplies, unrouted
# nets), against the open items of signoff/pending.
GATE_DIR := $(VERIFY)/flow_gate
GATE_SDC_tile := constraints/mlsd_tile/mlsd_tile.sdc
GATE_SDC_top := constraints/mlsd_top/func.sdc
GATE_BLOCK_tile := GATE_BLOCK_LEF= GATE_BLOCK_LIB=
GATE_BLOCK_top = GATE_BLOCK_LEF=$(TILE_LEF) GATE_BLOCK_LIB=$(TILE_LIB_SS)
GATE_BUILD_tile := $(CHECK_TILE)
GATE_BUILD_top := $(CHECK_TOP)

# The gate takes the router's last report from the level's folder by its stage names. A top whose last stage writes
# its own report (the ECO's 6_final_drc.rpt) names it here.
GATE_DRC_tile :=
GATE_DRC_top :=

# $(call gate_query,LEVEL,SDC,LOG)
gate_query = env GATE_THREADS=$(CHECK_THREADS) GATE_DB=$(GATE_BUILD_$(1))/6_final.odb GATE_SDC=$(2) $(GATE_BLOCK_$(1)) \
	$(TIMING_RUN) tests/flow/flow_gate_query.tcl > $(3) 2>&1 || { tail -n 5 $(3); echo "GATE FAIL mlsd_$(1): the query stopped, log in $(3)"; false; }

.PHONY: flow-gate flow-gate-tile flow-gate-top flow-gate-cases flow-gate-top-cases

flow-gate: flow-gate-tile flow-gate-top

flow-gate-tile flow-gate-top: flow-gate-%:
	@mkdir -p $(GATE_DIR)
	@$(call gate_query,$*,$(GATE_SDC_$*),$(GATE_DIR)/$*_query.log)
	@$(PYTHON) tests/flow/flow_gate.py mlsd_$* --build $(GATE_BUILD_$*) --query-log $(GATE_DIR)/$*_query.log \
		$(if $(GATE_DRC_$*),--drc-report $(GATE_DRC_$*))

# The tile's final log with a negative setup slack, a router report with one short and constraints with the clock
# alone must fail with each item, and pass once a pending list names them all.
GATE_CASE := $(GATE_DIR)/case_tile

flow-gate-cases:
	@rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)
	@sed -E -f tests/cases/flow_gate/tile_negative_setup.sed $(CHECK_TILE)/6_final.log > $(GATE_CASE)/6_final.log
	@cp tests/cases/flow_gate/tile_route_drc.rpt $(GATE_CASE)/5_route_drc.rpt
	@$(call gate_query,tile,tests/cases/flow_gate/tile_clock_only.sdc,$(GATE_CASE)/query.log)
	@status=0; $(PYTHON) tests/flow/flow_gate.py mlsd_tile --build $(GATE_CASE) --query-log $(GATE_CASE)/query.log \
		> $(GATE_CASE)/gate.log || status=$$?; \
	for key in setup/ss drc/Short unmatched/STA-0349 unconstrained/; do \
		grep -q "^MISS flow-gate/mlsd_tile/$$key" $(GATE_CASE)/gate.log || { echo "CASE flow gate FAIL: no miss $$key, log in $(GATE_CASE)/gate.log"; exit 1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "CASE tests/cases/flow_gate PASS: $$(grep -c '^MISS' $(GATE_CASE)/gate.log) misses ($$(grep '^MISS' $(GATE_CASE)/gate.log | cut -d: -f1 | cut -d/ -f3 | sort | uniq -c | xargs))"; \
	else echo "CASE tests/cases/flow_gate FAIL: the gate passed"; exit 1; fi
	@$(PYTHON) tests/flow/flow_gate.py mlsd_tile --build $(GATE_CASE) --query-log $(GATE_CASE)/query.log \
		--pending tests/cases/flow_gate/tile_pending.txt > $(GATE_CASE)/gate_listed.log \
		&& echo "CASE tests/cases/flow_gate/tile_pending.txt PASS: the same items pass once listed" \
		|| { echo "CASE tests/cases/flow_gate/tile_pending.txt FAIL: log in $(GATE_CASE)/gate_listed.log"; exit 1; }

# The top's gate, on its own query, with a router report that holds one short must fail on the short alone. With a
# router report that is not there it must fail without a verdict.
GATE_CASE_TOP := $(GATE_DIR)/case_top
GATE_TOP_CASE_REPORT := tests/cases/flow_gate/top_route_drc.rpt

flow-gate-top-cases: flow-gate-top
	@rm -rf $(GATE_CASE_TOP) && mkdir -p $(GATE_CASE_TOP)
	@status=0; $(PYTHON) tests/flow/flow_gate.py mlsd_top --build $(GATE_BUILD_top) --query-log $(GATE_DIR)/top_query.log \
		--drc-report $(GATE_TOP_CASE_REPORT) > $(GATE_CASE_TOP)/short.log || status=$$?; \
	misses=$$(grep '^MISS' $(GATE_CASE_TOP)/short.log | cut -d: -f1 | xargs); \
	if [ $$status -eq 1 ] && [ "$$misses" = "MISS flow-gate/mlsd_top/drc/Short" ]; then \
		echo "CASE $(GATE_TOP_CASE_REPORT) PASS: the gate failed on the short alone"; \
	else echo "CASE $(GATE_TOP_CASE_REPORT) FAIL: exit $$status, misses: $${misses:-none}, log in $(GATE_CASE_TOP)/short.log"; exit 1; fi
	@status=0; $(PYTHON) tests/flow/flow_gate.py mlsd_top --build $(GATE_BUILD_top) --query-log $(GATE_DIR)/top_query.log \
		--drc-report $(GATE_CASE_TOP)/no_such_drc.rpt > $(GATE_CASE_TOP)/missing.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^GATE FAIL mlsd_top: cannot read' $(GATE_CASE_TOP)/missing.log \
		&& ! grep -q '^MISS' $(GATE_CASE_TOP)/missing.log; then \
		echo "CASE missing router report PASS: the gate failed without a verdict"; \
	else echo "CASE missing router report FAIL: exit $$status, log in $(GATE_CASE_TOP)/missing.log"; exit 1; fi
