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
include model/model.mk
include tools/checks.mk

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
# Continuous integration
# ------------------------------------------------------------------------------

# The flow runs through global placement, then the placed netlist is proved
# equal to the RTL and the placed layout is held to the floorplan targets.
CI_STEPS := model-test bench coverage mutants xcheck place check-floorplan check-floorplan-cases early equivalence scan-shift

.PHONY: ci
ci:
	scripts/run_steps.sh $(CI_STEPS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole run judges the routed layout of build/flow; the project's own
# checks then cover what it does not measure.
SIGNOFF_OUT := build/signoff/full
CLOCK_CORNERS := SS TT FF

.PHONY: signoff signoff-run clock-report
signoff: finish
	$(MAKE) signoff-run
	scripts/run_steps.sh clock-report check-floorplan xcheck scan-shift-routed

signoff-run:
	$(SIGNOFF) -j 10 --out $(SIGNOFF_OUT)

clock-report:
	@mkdir -p build/clocks
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(SIGNOFF_OUT)/layout/final.def \
	  CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CLOCK_OUT=build/clocks/$$corner.txt \
	  openroad -no_splash -exit scripts/clock_report.tcl > build/clocks/$$corner.log 2>&1 \
	    || { tail -5 build/clocks/$$corner.log; exit 1; }; \
	done
	@cat build/clocks/SS.txt; tail -n +2 -q build/clocks/TT.txt build/clocks/FF.txt
