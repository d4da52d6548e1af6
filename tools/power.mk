# ==============================================================================
# power.mk
# Workload power estimate of a layout database
# ==============================================================================

# POWER_GRADE picks the kit that the layout is built on
POWER_DEF     ?= build/flow_compact/final/$(DESIGN).def
POWER_PERIOD  ?= 1.066
POWER_GRADE   ?= 938
POWER_NAME     = $(subst /,_,$(patsubst build/%,%,$(patsubst %/,%,$(dir $(POWER_DEF)))))
POWER_OUT     ?= build/power_estimate/$(POWER_NAME)_$(POWER_PERIOD)/power.txt
POWER_DIR      = $(patsubst %/,%,$(dir $(POWER_OUT)))
POWER_THREADS ?= 4

POWER_SIMULATOR := poppy sim --threads $(POWER_THREADS)
POWER_TIMER     := openroad -no_splash -threads $(POWER_THREADS) -exit
POWER_BENCH     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# The functional SDC of the grade whose core clock runs at POWER_PERIOD
POWER_SDC ?= $(shell awk -F'\t' -v ps=$$(awk -v ns=$(POWER_PERIOD) 'BEGIN { printf "%d", ns * 1000 + 0.5 }') \
                 '$$1 !~ /^\#/ && $$4 == ps && $$9 == "fakeram7_64x256" { print $$2 }' constraints/grades.tsv)

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

# The netlist of POWER_DEF runs the bench's workload without cell delays, and
# the simulator writes the toggles of every pin of the design over the whole
# run. Poppy escapes '.' and '$' in the instance names of its dump, where the
# layout's names hold them bare, and the timer takes a name as written: sed
# takes those escapes out. awk writes the macro's view without the timing arcs
# of its outputs, which scripts/power_estimate.tcl explains.
.PHONY: power-estimate power-calibration
power-estimate: SIMULATOR := $(POWER_SIMULATOR)
power-estimate: $(SCAN_CELLS)
	@test -n "$(POWER_SDC)" || { echo "power: no grade of constraints/grades.tsv runs clk_core at $(POWER_PERIOD) ns"; exit 1; }
	@rm -f $(POWER_OUT) && mkdir -p $(POWER_DIR)
	$(call run_logged,NETLIST_DEF=$(POWER_DEF) NETLIST_OUT=$(POWER_DIR)/netlist.v $(LAYOUT) scripts/write_netlist.tcl,$(POWER_DIR)/netlist.log)
	$(call simulate,-nospecify $(SCAN_CELLS) $(SIM_MODELS) $(POWER_DIR)/netlist.v $(POWER_BENCH) \
	    +test=workload +period_ns=$(POWER_PERIOD) --activity $(POWER_DIR)/workload.saif --activity-scope spree_oc_tb.dut,$(POWER_DIR)/simulation.log,spree_oc_tb,BENCH)
	sed 's/\\\([.$$]\)/\1/g' $(POWER_DIR)/workload.saif > $(POWER_DIR)/activity.saif
	awk '/^ *(bus|pin) *\(/ { output = 0 } /direction *: *output/ { output = 1 } \
	     output && /^ *timing *\( *\)/ { skip = 1; depth = 0 } \
	     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	    $$(echo 'source flow/settings.tcl; puts $$macro_lib' | FLOW_GRADE=$(POWER_GRADE) tclsh) > $(POWER_DIR)/macro_power.lib
	$(call run_logged,FLOW_GRADE=$(POWER_GRADE) POWER_DEF=$(POWER_DEF) POWER_SDC=$(POWER_SDC) POWER_PERIOD=$(POWER_PERIOD) \
	    POWER_ACTIVITY=$(POWER_DIR)/activity.saif POWER_SCOPE=spree_oc_tb/dut POWER_MACRO_LIB=$(POWER_DIR)/macro_power.lib \
	    POWER_OUT=$(POWER_OUT) $(POWER_TIMER) scripts/power_estimate.tcl,$(POWER_DIR)/power.log)
	@cat $(POWER_OUT)

# ------------------------------------------------------------------------------
# Calibration
# ------------------------------------------------------------------------------

# Sign-off's standard-cell power (power less macros) of the compact layout on
# the workload at TT, by clock period in ns: compact layout, runs 19 and 20
POWER_SIGNOFF   := 1.066:19.366 1.25:16.477
POWER_LIMIT_PCT := 2

power-calibration:
	@for pair in $(POWER_SIGNOFF); do \
	  period=$${pair%%:*}; \
	  $(MAKE) --no-print-directory power-estimate POWER_DEF=build/flow_compact/final/$(DESIGN).def POWER_PERIOD=$$period \
	      POWER_OUT=build/power_estimate/calibration_$$period/power.txt || exit 1; \
	done
	@failed=0; for pair in $(POWER_SIGNOFF); do \
	  period=$${pair%%:*}; signoff=$${pair##*:}; \
	  awk -v period=$$period -v signoff=$$signoff -v limit=$(POWER_LIMIT_PCT) \
	      '$$1 == "standard_cell_mw" { found = 1; off = 100 * ($$2 - signoff) / signoff; \
	         printf "power-calibration: %s ns, %.3f mW against sign-off %.3f mW, %+.2f%% %s\n", period, $$2, signoff, off, \
	           (off <= limit && off >= -limit) ? "PASS" : "FAIL"; exit (off > limit || off < -limit) } \
	       END { if (!found) { print "power-calibration: no standard-cell figure at " period " ns"; exit 1 } }' \
	      build/power_estimate/calibration_$$period/power.txt || failed=1; \
	done; exit $$failed
