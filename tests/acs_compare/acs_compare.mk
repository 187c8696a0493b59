# Windows that tell single-bit changes of the ACS compare apart: their search, and the changed RTL copies that the
# acs_compare run and the tile check must fail on

ACS_COMPARE_DIR := $(BUILD)/verify/acs_compare
ACS_COMPARE_CASE := tests/cases/acs_compare/acs_compare_cases_pkg.sv
ACS_COMPARE_PATCHES := $(basename $(notdir $(wildcard tests/cases/acs_compare/*.patch)))

.PHONY: acs-compare-search acs-compare-search-check acs-compare-search-case acs-compare-check acs-compare-cases

# rewrite the case from the search
acs-compare-search:
	python3 tests/acs_compare/search.py --output $(ACS_COMPARE_CASE)

# the search must give the committed case again
acs-compare-search-check:
	@mkdir -p $(ACS_COMPARE_DIR)
	python3 tests/acs_compare/search.py --output $(ACS_COMPARE_DIR)/acs_compare_cases_pkg.sv
	@cmp $(ACS_COMPARE_DIR)/acs_compare_cases_pkg.sv $(ACS_COMPARE_CASE) && echo "the search repeats $(ACS_COMPARE_CASE)"

# A change that no window can expose must exhaust the search's bound and fail it.
acs-compare-search-case:
	@mkdir -p $(ACS_COMPARE_DIR)
	@status=0; python3 tests/acs_compare/search.py --change inert --output - > $(ACS_COMPARE_DIR)/inert.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^SEARCH FAIL: too few windows within [0-9]* for inert' $(ACS_COMPARE_DIR)/inert.log; then \
		echo "CASE inert PASS: the search failed as expected: $$(grep '^inert, ' $(ACS_COMPARE_DIR)/inert.log)"; \
	else echo "CASE inert FAIL: exit $$status, log in $(ACS_COMPARE_DIR)/inert.log"; exit 1; fi

# the acs_compare run and the tile check on the RTL as it is
acs-compare-check:
	@bash tests/acs_compare/run.sh $(ACS_COMPARE_DIR)/rtl

# each patch changes one compare of one step as sign-off's surviving mutant does, and every run must fail
acs-compare-cases:
	@mkdir -p $(ACS_COMPARE_DIR)
	@for case in $(ACS_COMPARE_PATCHES); do \
		status=0; bash tests/acs_compare/run.sh $(ACS_COMPARE_DIR)/$$case tests/cases/acs_compare/$$case.patch \
			> $(ACS_COMPARE_DIR)_$$case.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^ACS COMPARE FAIL: 3 of 3 runs failed' $(ACS_COMPARE_DIR)_$$case.log; then \
			echo "CASE $$case PASS: every run failed as expected"; \
		else echo "CASE $$case FAIL: exit $$status, log in $(ACS_COMPARE_DIR)_$$case.log"; exit 1; fi; \
	done
