# Checks that sign-off leaves to the project: equivalence of the routed netlists, scan shift through every chain,
# flat timing across the hierarchy and the flow's CI gate, each with the bad inputs that must fail it

include tools/equiv.mk
include tools/timing.mk

PYTHON ?= python3
VERIFY := $(BUILD)/verify

.PHONY: signoff-scripts signoff-scripts-cases equiv equiv-tile equiv-top equiv-cases equiv-case-tile equiv-case-top

signoff-scripts: equiv
signoff-scripts-cases: equiv-cases

# equivalence
# Each level's last netlist against its RTL, in functional mode: scan_en (and scan_mode at the top) held low, the
# scan outputs taken off both sides. At the top the tiles are black boxes compared at their pins, since each tile
# has its own proof.
EQUIV_NETLIST_tile := $(TILE)/6_final.v
EQUIV_CLOCKS_tile := clk
EQUIV_CONSTANTS_tile := scan_en: 0
EQUIV_BOXES_tile :=
EQUIV_RTL_tile := $(TILE_RTL)

EQUIV_NETLIST_top := $(TOP)/6_final.v
EQUIV_CLOCKS_top := core_clk, pclk
EQUIV_CONSTANTS_top := scan_en: 0, scan_mode: 0
EQUIV_BOXES_top := mlsd_tile
EQUIV_RTL_top := $(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL))

# $(call equiv_level,LEVEL,FOLDER,EDIT): the netlist copy without fill, taps and scan outputs, with an edit for a
# bad case, then the proof
equiv_level = rm -rf $(2) && mkdir -p $(2)/in && \
	$(PYTHON) tests/flow/netlist_edit.py $(EQUIV_NETLIST_$(1)) $(2)/in/net.v --strip --remove-outputs mlsd_$(1) scan_out $(3) && \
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
# each instance), the top's functional constraints, SS setup and FF hold.
FLAT_DIR := $(VERIFY)/flat_timing
FLAT_INPUTS = FLAT_THREADS=$(CHECK_THREADS) FLAT_TILE_NETLIST=$(TILE)/6_final.v FLAT_TILE_SPEF=$(TILE)/6_final.spef \
	FLAT_TOP_NETLIST=$(TOP)/6_final.v FLAT_TOP_SPEF=$(TOP)/6_final.spef

.PHONY: flat-timing flat-timing-cases

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; env $(FLAT_INPUTS) FLAT_SDC=constraints/mlsd_top/func.sdc FLAT_DIR=$(FLAT_DIR) \
		$(TIMING_RUN) tests/flow/flat_timing.tcl > $(FLAT_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|no parasitics|all|inside_tiles|into_tiles|out_of_tiles|port registers|hub registers|  u_tile)' $(FLAT_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^FLAT PASS' $(FLAT_DIR)/run.log; then echo "FLAT PASS: log in $(FLAT_DIR)/run.log"; \
	else tail -n 5 $(FLAT_DIR)/run.log; echo "FLAT FAIL: exit $$status, log in $(FLAT_DIR)/run.log"; exit 1; fi

# The bad constraints bind one path inside a tile below its delay, which must fail setup there.
flat-timing-cases:
	@case=tests/cases/flat_timing/tile_path_budget.sdc; mkdir -p $(FLAT_DIR)_case; status=0; \
	env $(FLAT_INPUTS) FLAT_SDC=$$case FLAT_DIR=$(FLAT_DIR)_case \
		$(TIMING_RUN) tests/flow/flat_timing.tcl > $(FLAT_DIR)_case/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: inside_tiles: setup slack -' $(FLAT_DIR)_case/run.log; then \
		echo "CASE $$case PASS: the check failed as expected: $$(grep -m1 '^FAIL: inside_tiles' $(FLAT_DIR)_case/run.log)"; \
	else echo "CASE $$case FAIL: exit $$status, log in $(FLAT_DIR)_case/run.log"; exit 1; fi
