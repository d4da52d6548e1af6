# ==============================================================================
# breakdown.mk
# Power of a signed-off layout by class and unit
# ==============================================================================

# ------------------------------------------------------------------------------
# Breakdown of one sign-off run
# ------------------------------------------------------------------------------

# BREAKDOWN_RUN is a sign-off output folder holding power/instances.tsv and
# report.json. The netlist is written from BREAKDOWN_DEF, which must be the
# layout that the run signed off: the script fails on any instance that the
# netlist and the power report do not share. A netlist already at hand can be
# given in BREAKDOWN_NETLIST instead.
BREAKDOWN_RUN     ?=
BREAKDOWN_NAME     = $(notdir $(patsubst %/,%,$(BREAKDOWN_RUN)))
BREAKDOWN_DEF     ?= $(FLOW_BUILD)/final/$(DESIGN).def
BREAKDOWN_NETLIST ?= build/power/$(BREAKDOWN_NAME).v
BREAKDOWN_LABEL   ?= $(BREAKDOWN_NAME)
BREAKDOWN_OUT     ?= build/power/$(BREAKDOWN_NAME).rst
BREAKDOWN_CSV     ?= $(BREAKDOWN_OUT:.rst=.csv)
BREAKDOWN_COMPARE ?=

ifneq ($(filter breakdown,$(MAKECMDGOALS)),)
ifeq ($(strip $(BREAKDOWN_RUN)),)
$(error breakdown: BREAKDOWN_RUN must name a sign-off output folder)
endif
endif

.PHONY: breakdown check-breakdown-cases
breakdown: $(BREAKDOWN_NETLIST)
	python3 scripts/power_breakdown.py --instances $(BREAKDOWN_RUN)/power/instances.tsv \
	    --report $(BREAKDOWN_RUN)/report.json --netlist $(BREAKDOWN_NETLIST) --label "$(BREAKDOWN_LABEL)" \
	    --out $(BREAKDOWN_OUT) --csv $(BREAKDOWN_CSV) $(if $(BREAKDOWN_COMPARE),--compare $(BREAKDOWN_COMPARE))

build/power/%.v: $(BREAKDOWN_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@.new $(LAYOUT) scripts/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1 \
	    || (tail -20 $(@D)/$*_netlist.log; exit 1)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# The good case holds a cell of every class, and its rows by class and unit
# are worked by hand in good_expected.csv. A cell of no known kind, a value
# that is no number, a row short of a column, a report without power_mw, a
# report whose power is 10 uW off the cells' sum and an instance missing from
# the netlist must each fail.
BREAKDOWN_CASES := tests/cases/power
BREAKDOWN_CASE  := python3 scripts/power_breakdown.py --label "power case"

# $(call breakdown_case,NAME,INSTANCES,REPORT,NETLIST,FAILURE)
define breakdown_case
	@$(BREAKDOWN_CASE) --instances $(BREAKDOWN_CASES)/$(2) --report $(BREAKDOWN_CASES)/$(3) \
	    --netlist $(BREAKDOWN_CASES)/$(4) > build/checks/breakdown_$(1).log; \
	  if [ $$? -ne 1 ] || ! grep -q '^BREAKDOWN FAIL: $(5)' build/checks/breakdown_$(1).log; then \
	    cat build/checks/breakdown_$(1).log; echo "power_breakdown passed $(1)"; exit 1; fi; \
	  grep '^BREAKDOWN FAIL' build/checks/breakdown_$(1).log
endef

check-breakdown-cases:
	@mkdir -p build/checks
	$(BREAKDOWN_CASE) --instances $(BREAKDOWN_CASES)/good.tsv --report $(BREAKDOWN_CASES)/good.json \
	    --netlist $(BREAKDOWN_CASES)/good.v --out build/checks/breakdown_good.rst \
	    --csv build/checks/breakdown_good.csv --compare $(BREAKDOWN_CASES)/good_expected.csv \
	    > build/checks/breakdown_good.log || { cat build/checks/breakdown_good.log; exit 1; }
	diff $(BREAKDOWN_CASES)/good_expected.csv build/checks/breakdown_good.csv
	@grep '^BREAKDOWN PASS' build/checks/breakdown_good.log
	$(call breakdown_case,unknown_cell,unknown_cell.tsv,good.json,unknown_cell.v,cannot classify .*window_latch)
	$(call breakdown_case,bad_number,bad_number.tsv,good.json,good.v,cannot read .*bad_number.tsv line 8)
	$(call breakdown_case,missing_column,missing_column.tsv,good.json,good.v,cannot read .*missing_column.tsv line 17)
	$(call breakdown_case,no_power,good.tsv,no_power.json,good.v,cannot read .*no_power.json: no figure power_mw)
	$(call breakdown_case,sum_off,good.tsv,sum_off.json,good.v,standard cells sum to)
	$(call breakdown_case,missing_instance,missing_instance.tsv,good.json,good.v,1 instance .* not in the netlist: _099_)
