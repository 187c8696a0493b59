# Checks that sign-off leaves to the project: equivalence of the routed netlists, scan shift through every chain,
# flat timing across the hierarchy and the flow's CI gate, each with the bad inputs that must fail it

include tools/equiv.mk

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
