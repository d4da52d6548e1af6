# ==============================================================================
# views.mk
# Hand-off views of metal revision 1 against the base's
# ==============================================================================

REV1_VIEWS_BASE    ?= build/views/w32
REV1_VIEWS         ?= build/views/rev1
REV1_VIEWS_TOP     ?= spree_oc_w32
REV1_VIEWS_OUT     ?= build/checks
COMPARE_CASES      ?= tests/cases/views_compare
COMPARE_CASES_OUT  ?= $(REV1_VIEWS_OUT)/views_compare_cases

# ------------------------------------------------------------------------------
# Revision 1 against the 32-warp views
# ------------------------------------------------------------------------------

# The LEF must equal the base's, and no instance may change its master. The
# report lists the connections, nets and Liberty arcs that moved. Both view
# folders come from make views-w32 and make views-rev1, which this target
# leaves to be run first.
.PHONY: compare-views-rev1 compare-views-cases
compare-views-rev1:
	@mkdir -p $(REV1_VIEWS_OUT)
	@python3 scripts/compare_views.py --base $(REV1_VIEWS_BASE) --revision $(REV1_VIEWS) \
	    --design $(REV1_VIEWS_TOP) > $(REV1_VIEWS_OUT)/rev1_views.txt; status=$$?; \
	    cat $(REV1_VIEWS_OUT)/rev1_views.txt; exit $$status

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# The revision folders are written from the base case by make_cases.py. The
# base must equal itself, a rewired spare with slower timing, one corner in ns
# and a table that drops a breakpoint must pass, and each planted fault, a
# table that shares no breakpoint among them, must fail on its own finding.
COMPARE_CASE = python3 scripts/compare_views.py --base $(COMPARE_CASES)/base --revision $(1) \
               --design spree_oc_case > $(COMPARE_CASES_OUT)/$(2).txt

define COMPARE_CASE_FAILS
	@if $(call COMPARE_CASE,$(COMPARE_CASES_OUT)/$(1),$(1)); then echo "$(1): passed"; exit 1; fi
	@grep -m1 "^FAIL $(2)" $(COMPARE_CASES_OUT)/$(1).txt

endef

compare-views-cases:
	@rm -rf $(COMPARE_CASES_OUT) && mkdir -p $(COMPARE_CASES_OUT)
	python3 $(COMPARE_CASES)/make_cases.py $(COMPARE_CASES_OUT)
	$(call COMPARE_CASE,$(COMPARE_CASES)/base,same)
	@grep -q "^  result  *equal$$" $(COMPARE_CASES_OUT)/same.txt
	@test "$$(grep -c ' 0 pin bits on another net$$' $(COMPARE_CASES_OUT)/same.txt)" = 2
	@test "$$(grep -c '^  arcs that differ  0 ' $(COMPARE_CASES_OUT)/same.txt)" = 3
	$(call COMPARE_CASE,$(COMPARE_CASES_OUT)/good,good)
	@grep -q "^  result  *equal$$" $(COMPARE_CASES_OUT)/good.txt
	@test "$$(grep -c '^    spare_nor A  spare_tie_low -> a\[0\]$$' $(COMPARE_CASES_OUT)/good.txt)" = 2
	@grep "clk -> a\[0\] setup_rising  rise_constraint .* +2.00$$" $(COMPARE_CASES_OUT)/good.txt
	@grep "^  units .* 1000 ps" $(COMPARE_CASES_OUT)/good.txt
	$(call COMPARE_CASE,$(COMPARE_CASES_OUT)/resampled,resampled)
	@grep "setup_rising rise_constraint: 9 values -> 6, compared at the 6 common breakpoints$$" \
	    $(COMPARE_CASES_OUT)/resampled.txt
	$(call COMPARE_CASE_FAILS,no_common,Liberty TT: arcs differ from the base's: arc clk -> a\[0\] setup_rising rise_constraint: 9 values -> 6.* no breakpoint in common)
	$(call COMPARE_CASE_FAILS,moved_pin,LEF differs from the base's in MACRO spree_oc_case / PIN a\[0\])
	$(call COMPARE_CASE_FAILS,master,spree_oc_case.v: 1 instances changed master)
	$(call COMPARE_CASE_FAILS,arc,Liberty SS: arcs differ from the base's: arc clk -> a\[0\] hold_rising only in the base)
	$(call COMPARE_CASE_FAILS,missing,Liberty TT: no spree_oc_case_TT.lib)
	$(call COMPARE_CASE_FAILS,unparsed,Netlist spree_oc_case.v: .*unparsed statement 'always)
