# ==============================================================================
# Makefile
# Build, test and sign-off entry points of Spree-OC
# ==============================================================================

DESIGN  := spree_oc
SIGNOFF := signoff run signoff/$(DESIGN).toml
SHELL   := /bin/bash

.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/views.mk
include model/model.mk
include tools/checks.mk
include tools/eco.mk
include eco/eco.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

.PHONY: lock bench mutants coverage

lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench -j 8 --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants -j 12 --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j 8 --out build/signoff/coverage

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

# Supplies, macros and constraint names of the placed layout. The cases show
# the check passing a good input and failing each planted fault.
PLACED_CASES := tests/cases/placed

.PHONY: check-placed check-placed-cases
check-placed: $(FLOW_BUILD)/place/$(DESIGN).odb
	@mkdir -p build/checks
	CHECK_DEF=$(FLOW_BUILD)/place/$(DESIGN).def CHECK_SDC="constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc" \
	    $(PLACED_CHECK) > build/checks/placed.log 2>&1 || { grep -v '^\[' build/checks/placed.log | tail -20; exit 1; }
	@tail -2 build/checks/placed.log

check-placed-cases:
	@mkdir -p build/checks
	CHECK_DEF=$(PLACED_CASES)/good.def CHECK_SDC=$(PLACED_CASES)/good.sdc $(PLACED_CHECK) > build/checks/good.log 2>&1
	@for case in bad_supply.def:good.sdc bad_overlap.def:good.sdc good.def:bad_name.sdc; do \
	  def=$${case%%:*}; sdc=$${case##*:}; \
	  if CHECK_DEF=$(PLACED_CASES)/$$def CHECK_SDC=$(PLACED_CASES)/$$sdc $(PLACED_CHECK) > build/checks/$$def.$$sdc.log 2>&1; then \
	    echo "check_placed passed $$def with $$sdc"; exit 1; \
	  fi; \
	  grep -m1 FAULT build/checks/$$def.$$sdc.log; \
	done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow runs through global placement, then the placed netlist is proved
# equal to the RTL and the placed layout is held to the floorplan targets.
CI_STEPS := model-test bench coverage mutants xcheck place check-placed check-placed-cases check-floorplan \
            check-floorplan-cases early equivalence scan-shift check-views-cases kit-update-cases kit-update \
            eco-check-cases

.PHONY: ci
ci:
	scripts/run_steps.sh $(CI_STEPS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole run judges the routed layout of build/flow, then the ECO applies
# the kit update to it and its own whole run judges the ECO database. The
# project's own checks then cover what sign-off does not measure, on both.
SIGNOFF_OUT     := build/signoff/full
ECO_SIGNOFF_RUN := build/signoff/eco
CLOCK_CORNERS   := SS TT FF

.PHONY: signoff signoff-run eco-signoff-run clock-report margins
signoff: finish
	$(MAKE) signoff-run
	$(MAKE) eco
	$(MAKE) eco-signoff-run
	scripts/run_steps.sh clock-report check-floorplan xcheck scan-shift-routed scan-shift-eco eco-checks check-views

# Scan shift through every chain of the ECO's routed netlist
.PHONY: scan-shift-eco
scan-shift-eco: eco
	$(MAKE) scan-shift-routed ROUTED_DEF=$(ECO_BUILD)/$(DESIGN).def VERIF_BUILD=build/verif/eco

signoff-run:
	$(SIGNOFF) -j 10 --out $(SIGNOFF_OUT)

eco-signoff-run:
	signoff run signoff/$(DESIGN)_eco.toml -j 10 --out $(ECO_SIGNOFF_RUN)

clock-report:
	@mkdir -p build/clocks
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(SIGNOFF_OUT)/layout/final.def \
	  CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CLOCK_OUT=build/clocks/$$corner.txt \
	  $(CLOCK_REPORT) > build/clocks/$$corner.log 2>&1 \
	    || { tail -5 build/clocks/$$corner.log; exit 1; }; \
	done
	@cat build/clocks/SS.txt; tail -n +2 -q build/clocks/TT.txt build/clocks/FF.txt

# Worst setup and hold of each path class, read from the whole run's reports
margins:
	python3 scripts/margins_by_class.py $(SIGNOFF_OUT)
