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
include w32/w32.mk
include eco/rev1/rev1.mk
include eco/rev1/bench.mk
include eco/rev1/checks.mk
include eco/rev1/views.mk
include tools/rev1.mk
include tools/power.mk
include lp/lp.mk
include lp/breakdown.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

.PHONY: lock bench mutants coverage

# Cores of each check; CI pins fewer
BENCH_JOBS    ?= 8
COVERAGE_JOBS ?= 8
MUTANTS_JOBS  ?= 12

lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants -j $(MUTANTS_JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage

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
# Speed grades
# ------------------------------------------------------------------------------

# Every functional SDC is written from one template and one table; check-sdc
# shows the committed files equal to what they give, and the 800 MHz grade's
# commands equal to release 1.0's.
.PHONY: sdc check-sdc check-sdc-cases
sdc:
	python3 scripts/gen_sdc.py

check-sdc:
	python3 scripts/gen_sdc.py --check

# The check must fail a released file with one budget changed, and a table
# whose 800 MHz row has a changed period.
check-sdc-cases:
	@mkdir -p build/checks
	@python3 scripts/gen_sdc.py --check --released tests/cases/sdc/changed_budget.sdc > build/checks/sdc_budget.log; \
	  if [ $$? -ne 1 ] || ! grep -q '^CHANGED.*changed_budget' build/checks/sdc_budget.log; then \
	    cat build/checks/sdc_budget.log; echo "gen_sdc passed changed_budget.sdc"; exit 1; fi; \
	  grep -m1 '^CHANGED' build/checks/sdc_budget.log
	@python3 scripts/gen_sdc.py --check --table tests/cases/sdc/changed_period.tsv > build/checks/sdc_period.log; \
	  if [ $$? -ne 1 ] || ! grep -q '^CHANGED.*release 1.0' build/checks/sdc_period.log; then \
	    cat build/checks/sdc_period.log; echo "gen_sdc passed changed_period.tsv"; exit 1; fi; \
	  grep -m1 '^CHANGED' build/checks/sdc_period.log

# The 937.5 MHz grade: the flow's targets with -938 appended build it in its
# own folder, on the kit update, with the pins of the 800 MHz floorplan.
GRADE_938 := FLOW_GRADE=938 FLOW_BUILD=build/flow_938 EARLY_CONFIG=signoff/$(DESIGN)_938.toml
FLOW_938  := synth floorplan scan place cts route droute finish picture check-floorplan equivalence early
.PHONY: $(addsuffix -938,$(FLOW_938))
$(addsuffix -938,$(FLOW_938)): kit-update floorplan
	$(MAKE) $(patsubst %-938,%,$@) $(GRADE_938)

# The compact outline: the flow's targets with -compact appended build it in
# its own folder, at the 937.5 MHz grade, with the pin order of the 800 MHz
# floorplan. A trial of another aspect gives FLOW_ASPECT and a folder of its
# own in COMPACT_BUILD.
COMPACT_BUILD ?= build/flow_compact
COMPACT      := FLOW_GRADE=938 FLOW_OUTLINE=compact FLOW_BUILD=$(COMPACT_BUILD) \
                EARLY_CONFIG=signoff/$(DESIGN)_compact.toml
FLOW_COMPACT := synth floorplan scan place cts route droute finish picture check-floorplan equivalence early usage \
                classes
.PHONY: $(addsuffix -compact,$(FLOW_COMPACT))
$(addsuffix -compact,$(FLOW_COMPACT)): kit-update floorplan
	$(MAKE) $(patsubst %-compact,%,$@) $(COMPACT)

# Every pin of the compact layout keeps its side, layer and order along its
# side from the released 800 MHz database, and the east pins span the edge.
PIN_ORDER_REFERENCE ?= $(ECO_BUILD)/$(DESIGN).def
PIN_ORDER_LAYOUT    ?= build/flow_compact/final/$(DESIGN).def
.PHONY: check-pin-order-compact
check-pin-order-compact:
	python3 scripts/check_pin_order.py $(PIN_ORDER_REFERENCE) $(PIN_ORDER_LAYOUT) --east-spread 0.95

# The pin order check must pass a layout whose pins are moved and squeezed in
# the same order, and fail two swapped neighbours, a pin on another side, a pin
# on another layer, a missing pin, east pins over too little of the die, and a
# port list with a bit that has no pin.
PIN_ORDER_CASES := tests/cases/pin_order
.PHONY: check-pin-order-cases
check-pin-order-cases:
	@mkdir -p build/checks
	python3 scripts/check_pin_order.py $(PIN_ORDER_CASES)/reference.def $(PIN_ORDER_CASES)/good.def --east-spread 0.9
	python3 scripts/check_pin_order.py $(PIN_ORDER_CASES)/reference_pins.txt $(PIN_ORDER_CASES)/good.def
	python3 scripts/check_pin_order.py $(PIN_ORDER_CASES)/reference.def $(PIN_ORDER_CASES)/good.def \
	    --netlist $(PIN_ORDER_CASES)/ports.v --top pin_order_case
	@python3 scripts/check_pin_order.py $(PIN_ORDER_CASES)/reference.def $(PIN_ORDER_CASES)/good.def \
	    --netlist $(PIN_ORDER_CASES)/ports_wider.v --top pin_order_case > build/checks/pin_order_ports.log; \
	  if [ $$? -ne 1 ] || ! grep -q '^PORTS issue_src_index\[4\]' build/checks/pin_order_ports.log; then \
	    cat build/checks/pin_order_ports.log; echo "check_pin_order passed ports_wider.v"; exit 1; fi; \
	  grep -m1 '^PORTS' build/checks/pin_order_ports.log
	@for case in swapped:'ORDER east' wrong_side:'SIDE issue_ready' wrong_layer:'LAYER cfg_req' \
	             missing_pin:'MISSING cfg_ack'; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  python3 scripts/check_pin_order.py $(PIN_ORDER_CASES)/reference.def $(PIN_ORDER_CASES)/$$name.def \
	    > build/checks/pin_order_$$name.log; \
	  if [ $$? -ne 1 ] || ! grep -q "^$$fault" build/checks/pin_order_$$name.log; then \
	    cat build/checks/pin_order_$$name.log; echo "check_pin_order passed $$name.def"; exit 1; fi; \
	  grep -m1 "^$$fault" build/checks/pin_order_$$name.log; \
	done
	@python3 scripts/check_pin_order.py $(PIN_ORDER_CASES)/good.def $(PIN_ORDER_CASES)/reference.def --east-spread 0.9 \
	    > build/checks/pin_order_spread.log; \
	  if [ $$? -ne 1 ] || ! grep -q '^SPREAD east' build/checks/pin_order_spread.log; then \
	    cat build/checks/pin_order_spread.log; echo "check_pin_order passed reference.def's east spread"; exit 1; fi; \
	  grep -m1 '^SPREAD' build/checks/pin_order_spread.log

# The usage case is worked by hand in its files; a guide on an unknown layer
# and a truncated one must fail.
USAGE_CASES := tests/cases/usage
USAGE_CASE  := python3 scripts/route_usage.py --lef-dir $(USAGE_CASES) --seam-depth 4 --seam-height 4 \
               --def $(USAGE_CASES)/good.def
.PHONY: check-usage-cases
check-usage-cases:
	@mkdir -p build/checks
	$(USAGE_CASE) --guide $(USAGE_CASES)/good.guide > build/checks/usage_good.txt
	diff $(USAGE_CASES)/good_report.txt build/checks/usage_good.txt
	@for guide in bad_layer bad_truncated; do \
	  if $(USAGE_CASE) --guide $(USAGE_CASES)/$$guide.guide > build/checks/usage_$$guide.log 2>&1; then \
	    echo "route_usage passed $$guide.guide"; exit 1; fi; \
	  tail -1 build/checks/usage_$$guide.log; \
	done

# ------------------------------------------------------------------------------
# Released netlists
# ------------------------------------------------------------------------------

# Each released level's synthesized netlist must stay byte for byte what its
# release built. The sums were written by make released-netlists in a checkout
# whose build folder held the release's own rebuild (RELEASE_ROOT).
RELEASED_NETLISTS := tests/releases/netlists.sha256
RELEASE_NETLISTS  := build/flow/synth/spree_oc.v build/flow_938/synth/spree_oc.v build/flow_compact/synth/spree_oc.v \
                     build/flow_w32/synth/spree_oc_w32.v build/flow_w32_rev1/synth/spree_oc_w32.v \
                     build/flow_lp/synth/spree_oc.v
RELEASE_ROOT      ?= .
RELEASE_NAME      ?= the layouts of run 43

.PHONY: released-netlists check-released-netlists check-released-netlists-cases
released-netlists:
	{ echo "# Written by make released-netlists from the rebuild of $(RELEASE_NAME)"; \
	  echo "# sha256 of each released level's synthesized netlist, checked by make check-released-netlists"; \
	  cd $(RELEASE_ROOT) && sha256sum $(RELEASE_NETLISTS); } > $(RELEASED_NETLISTS).new
	mv $(RELEASED_NETLISTS).new $(RELEASED_NETLISTS)

check-released-netlists:
	grep -v '^#' $(RELEASED_NETLISTS) | sha256sum --check --strict

# A sum that differs in one digit must fail.
check-released-netlists-cases:
	@mkdir -p build/checks
	@grep -v '^#' $(RELEASED_NETLISTS) | awk 'NR == 1 { $$1 = substr($$1, 1, 63) (substr($$1, 64, 1) == "0" ? "1" : "0") } \
	    { print $$1 "  " $$2 }' > build/checks/netlists_bad.sha256
	@if sha256sum --check --strict build/checks/netlists_bad.sha256 > build/checks/netlists_bad.log 2>&1; then \
	  echo "check-released-netlists passed a changed sum"; exit 1; fi
	@grep -m1 FAILED build/checks/netlists_bad.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Each flow runs through global placement. Its placed netlist is proved equal
# to its RTL, its placed layout gets an early sign-off run, a scan shift
# through its chains and the floorplan check, and its pins are held to the
# placed 800 MHz layout's order. The released levels' netlists, revision 1's
# resynthesis among them, are compared with their releases'. Every RTL, that
# of revision 1 included, gets its bench, coverage, mutants and four-state
# reset run, and the patch stages and other checks their failing cases.
CI_STEPS := model-test bench coverage mutants xcheck place check-placed check-placed-cases check-floorplan \
            check-floorplan-cases early equivalence scan-shift check-views-cases kit-update-cases kit-update \
            eco-check-cases check-sdc check-sdc-cases check-outline-cases check-slvt-cases place-938 \
            check-floorplan-938 check-pin-order-cases check-usage-cases place-compact check-floorplan-compact \
            check-pin-order-placed early-compact synth-rev1 check-released-netlists check-released-netlists-cases \
            w32-rtl-cases bench-w32 coverage-w32 mutants-w32 xcheck-w32 place-w32 check-floorplan-w32 \
            check-pin-order-w32-placed early-w32 equivalence-w32 rev1-rtl-cases rev1-tb model-test-rev1 bench-rev1 \
            coverage-rev1 mutants-rev1 rev1-patch-cases check-layers-cases compare-views-cases lp-rtl-cases \
            xcheck-lp bench-lp coverage-lp mutants-lp place-lp check-floorplan-lp check-breakdown-cases \
            early-938 equivalence-938 scan-shift-938-placed check-pin-order-938-placed equivalence-compact \
            scan-shift-compact-placed scan-shift-w32-placed xcheck-rev1 early-lp equivalence-lp \
            scan-shift-lp-placed check-pin-order-lp-placed

# The steps run in lanes side by side, each lane's one after another. A step
# is NAME:THREADS:NEEDS, with the threads that it pins and the steps of any lane
# that it waits for; one whose need failed fails without running. No step
# starts while the threads of the running steps would then pass CI_THREADS.
CI_THREADS      := 15
CI_BENCH_JOBS   := 4
CI_MUTANTS_JOBS := 4
CI_EARLY_JOBS   := 4

# A bench builds on four cores at most. An early run times its six modes and
# corners in two rounds on four cores, then audits its two modes side by side,
# which it does one after the other on three.
CI_JOBS := BENCH_JOBS=$(CI_BENCH_JOBS) COVERAGE_JOBS=$(CI_BENCH_JOBS) MUTANTS_JOBS=$(CI_MUTANTS_JOBS) \
           EARLY_JOBS=$(CI_EARLY_JOBS)

# 937.5 MHz grade and compact outline
CI_GRADES := place-938:6:place,kit-update \
             check-floorplan-938:1:place-938 \
             equivalence-938:6:place-938 \
             scan-shift-938-placed:1:place-938 \
             check-pin-order-938-placed:1:place,place-938 \
             early-938:$(CI_EARLY_JOBS):place-938 \
             place-compact:6:place,kit-update \
             check-floorplan-compact:1:place-compact \
             equivalence-compact:6:place-compact \
             scan-shift-compact-placed:1:place-compact \
             check-pin-order-placed:1:place,place-compact \
             synth-rev1:1:place,kit-update,rev1-rtl-cases \
             check-released-netlists:1:place,place-938,place-compact,place-w32,synth-rev1,place-lp \
             check-released-netlists-cases:1:place,place-938,place-compact,place-w32,synth-rev1,place-lp \
             early-compact:$(CI_EARLY_JOBS):place-compact

# Function and failing cases
CI_FUNCTION := model-test:1 \
               xcheck:1 \
               bench:$(CI_BENCH_JOBS) \
               coverage:$(CI_BENCH_JOBS) \
               mutants:$(CI_MUTANTS_JOBS) \
               check-placed-cases:4 \
               check-floorplan-cases:1:kit-update \
               check-views-cases:1 \
               kit-update-cases:1 \
               check-sdc:1 \
               check-sdc-cases:1 \
               check-outline-cases:1 \
               check-slvt-cases:1 \
               check-pin-order-cases:1 \
               check-usage-cases:1

# Kit update and 32-warp derivative
CI_W32 := w32-rtl-cases:1 \
          kit-update:1 \
          eco-check-cases:1:kit-update \
          place-w32:6:place,kit-update,w32-rtl-cases \
          check-floorplan-w32:1:place-w32 \
          check-pin-order-w32-placed:1:place,place-w32 \
          early-w32:$(CI_EARLY_JOBS):place-w32 \
          equivalence-w32:6:place-w32 \
          scan-shift-w32-placed:1:place-w32

# Function of the 32-warp derivative, whose configuration reads the kit
# update's Liberty
CI_FUNCTION_W32 := xcheck-w32:1:w32-rtl-cases \
                   bench-w32:$(CI_BENCH_JOBS):w32-rtl-cases,kit-update \
                   coverage-w32:$(CI_BENCH_JOBS):w32-rtl-cases,kit-update \
                   mutants-w32:$(CI_MUTANTS_JOBS):w32-rtl-cases,kit-update

# Metal revision 1 of the 32-warp derivative: its bench, coverage, mutants
# and model, the patch stage's failing cases on the placed database, and the
# layer and view comparisons'
CI_REV1 := rev1-rtl-cases:1:w32-rtl-cases \
           rev1-tb:1 \
           model-test-rev1:1 \
           bench-rev1:$(CI_BENCH_JOBS):rev1-rtl-cases,rev1-tb,kit-update \
           coverage-rev1:$(CI_BENCH_JOBS):rev1-rtl-cases,rev1-tb,kit-update \
           mutants-rev1:$(CI_MUTANTS_JOBS):rev1-rtl-cases,rev1-tb,kit-update \
           xcheck-rev1:1:rev1-rtl-cases \
           rev1-patch-cases:1:place-w32 \
           check-layers-cases:1 \
           compare-views-cases:1

# Low-power layout
CI_LP := lp-rtl-cases:1 \
         xcheck-lp:1:lp-rtl-cases \
         bench-lp:$(CI_BENCH_JOBS):lp-rtl-cases,kit-update \
         coverage-lp:$(CI_BENCH_JOBS):lp-rtl-cases,kit-update \
         mutants-lp:$(CI_MUTANTS_JOBS):lp-rtl-cases,kit-update \
         place-lp:6:place,kit-update,lp-rtl-cases \
         check-floorplan-lp:1:place-lp \
         equivalence-lp:6:place-lp \
         scan-shift-lp-placed:1:place-lp \
         check-pin-order-lp-placed:1:place,place-lp \
         early-lp:$(CI_EARLY_JOBS):place-lp \
         check-breakdown-cases:1

# 800 MHz grade
CI_800 := place:6 \
          check-placed:4:place \
          check-floorplan:1:place,kit-update \
          equivalence:6:place \
          scan-shift:1:place \
          early:$(CI_EARLY_JOBS):place

# Scan shift and pin order of the placed layouts
.PHONY: scan-shift-938-placed scan-shift-compact-placed scan-shift-w32-placed scan-shift-lp-placed \
        check-pin-order-938-placed check-pin-order-lp-placed
scan-shift-938-placed:
	$(MAKE) scan-shift NETLIST=$(FLOW_938_BUILD)/place/$(DESIGN).v VERIF_BUILD=build/verif/938

scan-shift-compact-placed:
	$(MAKE) scan-shift NETLIST=$(COMPACT_BUILD)/place/$(DESIGN).v VERIF_BUILD=build/verif/compact

scan-shift-w32-placed:
	$(MAKE) scan-shift NETLIST=$(W32_BUILD)/place/$(W32_DESIGN).v VERIF_BUILD=build/verif/w32 $(W32) \
	    SIM_MODELS="$(W32_SIM_MODELS)" SIM_DEFINES="-D SPREE_OC_W32"

scan-shift-lp-placed:
	$(MAKE) scan-shift NETLIST=$(LP_BUILD)/place/$(DESIGN).v VERIF_BUILD=build/verif/lp $(LP)

# The grade keeps the 800 MHz outline, so its east pins keep that edge's span.
check-pin-order-938-placed:
	python3 scripts/check_pin_order.py $(FLOW_BUILD)/place/$(DESIGN).def $(FLOW_938_BUILD)/place/$(DESIGN).def

check-pin-order-lp-placed:
	$(MAKE) check-pin-order-compact PIN_ORDER_REFERENCE=$(FLOW_BUILD)/place/$(DESIGN).def \
	    PIN_ORDER_LAYOUT=$(LP_BUILD)/place/$(DESIGN).def

# Earlier lanes go first when threads are short.
CI_LANES := CI_GRADES CI_FUNCTION CI_W32 CI_FUNCTION_W32 CI_REV1 CI_LP CI_800

# What a step builds for the steps of other lanes: the synthesized, floorplanned
# and placed databases of each flow, the kit update, both 32-warp RTLs,
# revision 1's bench and its resynthesis. Every other step takes it as built
# (make -o, in inner makes too), so that no two makes rewrite one input hash
# at once.
ci_stages = $(foreach stage,synth floorplan place,$(1):$(2)/$(stage)/inputs.sha256)
CI_BUILT  = $(call ci_stages,place,$(FLOW_BUILD)) $(call ci_stages,place-938,$(FLOW_938_BUILD)) \
            $(call ci_stages,place-compact,$(COMPACT_BUILD)) $(call ci_stages,place-w32,$(W32_BUILD)) \
            kit-update:$(KIT_BUILD)/inputs.sha256 w32-rtl-cases:$(W32_RTL)/inputs.sha256 \
            rev1-rtl-cases:$(REV1_RTL)/inputs.sha256 rev1-tb:$(REV1_TB)/inputs.sha256 \
            synth-rev1:$(REV1_BUILD)/synth/inputs.sha256 $(call ci_stages,place-lp,$(LP_BUILD)) \
            lp-rtl-cases:$(LP_RTL)/inputs.sha256

.PHONY: ci
ci:
	@rm -rf build/ci
	@$(CI_JOBS) python3 scripts/run_lanes.py --threads $(CI_THREADS) --log-dir build/ci --steps "$(CI_STEPS)" \
	    $(addprefix --built ,$(CI_BUILT)) $(foreach lane,$(CI_LANES),"$($(lane))")

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# make signoff runs SIGNOFF_PARALLEL jobs side by side: whole runs, each on
# SIGNOFF_JOBS cores, layout builds and groups of own checks. A whole run of
# the 32-warp database peaked at 20.0 GiB on 10 cores (7.0 in use on average)
# and at 15.5 GiB on 5 (4.9), so three runs at once could pass the 47 GiB of
# the machine when their peaks meet. Two runs on 7 cores keep within it.
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS     ?= 7

# The whole run judges the routed layout of build/flow, then the ECO applies
# the kit update to it and its own whole run judges the ECO database. The
# project's own checks then cover what sign-off does not measure, on both.
SIGNOFF_OUT     ?= build/signoff/full
ECO_SIGNOFF_RUN := build/signoff/eco
CLOCK_CORNERS   := SS TT FF

# The 937.5 MHz grade, the compact outline and the 32-warp derivative follow:
# each layout is built, judged by its own whole run and by one against the
# 800 MHz limits, and held to its own checks. SIGNOFF_FLAGS=--release gives
# each run the release bars.
SIGNOFF_FLAGS ?=

# Own checks by layout
OWN_CHECKS_800     := clock-report check-floorplan xcheck scan-shift-routed
OWN_CHECKS_eco     := scan-shift-eco eco-checks check-views
OWN_CHECKS_938     := check-outline-938 slvt-share clock-report-938 check-floorplan-938 scan-shift-938 check-views-938
OWN_CHECKS_compact := check-floorplan-compact check-pin-order-compact check-banned-compact clock-report-compact \
                      scan-shift-compact check-views-compact
OWN_CHECKS_w32     := check-floorplan-w32 check-pin-order-w32 check-banned-w32 clock-report-w32 xcheck-w32 \
                      scan-shift-w32 check-views-w32
OWN_CHECKS_rev1    := check-floorplan-rev1 check-layers-rev1 check-pin-order-rev1 check-banned-rev1 clock-report-rev1 \
                      xcheck-rev1 scan-shift-rev1 check-views-rev1 compare-views-rev1
OWN_CHECKS_lp      := check-floorplan-lp check-pin-order-lp check-banned-lp slvt-share-lp clock-report-lp xcheck-lp \
                      scan-shift-lp check-views-lp breakdown-lp
OWN_GROUPS         := 800 eco 938 compact w32 rev1 lp
OWN_CHECKS         := $(foreach group,$(OWN_GROUPS),$(OWN_CHECKS_$(group)))
OWN_CHECKS_LOGS    := build/own_checks

# Each whole run writes its wall time, processor time, cores and peak memory
# to NAME.usage beside its folder.
SIGNOFF_RUNS = $(SIGNOFF_OUT) $(ECO_SIGNOFF_RUN) $(SIGNOFF_938_OUT) $(SIGNOFF_938_800) $(COMPACT_OUT) $(COMPACT_800_OUT) \
               $(W32_OUT) $(W32_800_OUT) $(REV1_OUT) $(REV1_800_OUT) $(LP_OUT) $(LP_800_OUT)
measured     = python3 scripts/measure_run.py --out $(1).usage --
USAGE_ROW   := awk '{ key = $$1; sub(/^[^ ]+ +/, ""); value[key] = $$0 } \
                 END { printf "%s: status %s, %s s, %s cores on average, %s GiB at most\n", FILENAME, \
                       value["status"], value["wall_s"], value["mean_cores"], value["peak_rss_gib"] }'

# The jobs share the 800 MHz floorplan, the kit update and both 32-warp RTLs.
# The make that orders them builds these, and every make under it takes them
# as built (make -o), so that no two rewrite one input hash at once. The own
# checks take every layout as built too, so that they judge what the runs
# judged.
SIGNOFF_SHARED    := $(FLOW_BUILD)/floorplan/inputs.sha256 $(KIT_BUILD)/inputs.sha256 $(W32_RTL)/inputs.sha256 \
                     $(REV1_RTL)/inputs.sha256 $(LP_RTL)/inputs.sha256
OWN_CHECKS_LAYOUT  = $(SIGNOFF_SHARED) $(ECO_BUILD)/inputs.sha256 \
                     $(foreach build,$(FLOW_BUILD) $(FLOW_938_BUILD) $(COMPACT_BUILD) $(W32_BUILD) $(LP_BUILD), \
                       $(build)/place/inputs.sha256 $(build)/final/inputs.sha256) \
                     $(REV1_BUILD)/synth/inputs.sha256 $(addprefix $(REV1_LAYOUT)/,patch.sha256 route.sha256 final.sha256)

.PHONY: signoff signoff-jobs eco-layout $(OWN_GROUPS:%=own-checks-%) signoff-run eco-signoff-run clock-report \
        margins
# A whole run writes about 2 GiB and the rebuilt layouts about 8 GiB more, so
# the twelve runs of a fresh build need about 34 GiB. A disk that fills halfway
# fails every run after it, so the command refuses to start without room.
SIGNOFF_DISK_GIB ?= 40

signoff:
	@mkdir -p build/signoff
	@free=$$(df --output=avail -B1G build/signoff/ | tail -1 | tr -dc 0-9); \
	  if [ -z "$$free" ] || [ $$free -lt $(SIGNOFF_DISK_GIB) ]; then \
	    echo "signoff: $${free:-no} GiB free under build/, $(SIGNOFF_DISK_GIB) GiB needed"; exit 1; fi
	@rm -rf $(OWN_CHECKS_LOGS) $(SIGNOFF_RUNS:%=%.usage)
	@status=0; \
	  $(call measured,build/signoff/signoff) $(MAKE) -k -j $(SIGNOFF_PARALLEL) --output-sync=target \
	    MAKE="$(MAKE) $(addprefix -o ,$(SIGNOFF_SHARED))" signoff-jobs || status=1; \
	  for run in $(SIGNOFF_RUNS); do \
	    if [ -f $$run.usage ]; then $(USAGE_ROW) $$run.usage; else echo "$$run: did not run"; fi; \
	  done; \
	  python3 scripts/run_lanes.py --report --log-dir $(OWN_CHECKS_LOGS) "$(OWN_CHECKS)" || status=1; \
	  exit $$status

# Jobs of make signoff, each after what it reads. The ECO's run starts from
# the database that the 800 MHz run wrote, the runs of the 937.5 MHz grade and
# the compact outline from the ECO's DEF, and the clock reports and the
# 937.5 MHz, compact and 32-warp views read a run's layout and parasitics.
# Revision 1's layout is patched from the 32-warp routed database, and its
# views are compared with the 32-warp views.
# Alone, each run and group takes what it reads as it is.
signoff-jobs: signoff-run eco-signoff-run signoff-938-run signoff-compact-run signoff-w32-run signoff-938-800-run \
              signoff-w32-800-run signoff-compact-800-run signoff-rev1-run signoff-rev1-800-run signoff-lp-run \
              signoff-lp-800-run $(OWN_GROUPS:%=own-checks-%)

ifneq ($(filter signoff-jobs,$(MAKECMDGOALS)),)
signoff-run:             finish
eco-signoff-run:         eco-layout signoff-run
signoff-938-run:         finish-938 eco-layout
signoff-938-800-run:     finish-938
signoff-compact-run:     finish-compact eco-layout
signoff-compact-800-run: finish-compact
signoff-w32-run:         finish-w32
signoff-w32-800-run:     finish-w32
own-checks-800:          finish signoff-run
own-checks-eco:          eco-layout
own-checks-938:          finish finish-938 finish-compact finish-w32 eco-layout eco-signoff-run signoff-938-run
own-checks-compact:      finish-compact eco-layout signoff-compact-run
own-checks-w32:          finish-w32 eco-layout signoff-w32-run
signoff-rev1-run:        rev1
signoff-rev1-800-run:    rev1
own-checks-rev1:         rev1 eco-layout signoff-rev1-run own-checks-w32
signoff-lp-run:          finish-lp eco-layout
signoff-lp-800-run:      finish-lp
own-checks-lp:           finish-lp finish-compact eco-layout signoff-lp-run signoff-lp-800-run signoff-compact-run \
                         signoff-compact-800-run

# Every run waits for the 800 MHz layout, so that the 800 MHz run, which heads
# the longest chain of runs, takes the first free place.
signoff-938-800-run signoff-compact-800-run signoff-w32-run signoff-w32-800-run signoff-rev1-run \
signoff-rev1-800-run signoff-lp-run signoff-lp-800-run: | finish
endif

# The ECO starts from the routed DEF of build/flow.
eco-layout: finish kit-update
	$(MAKE) eco

$(OWN_GROUPS:%=own-checks-%): own-checks-%:
	@python3 scripts/run_lanes.py --log-dir $(OWN_CHECKS_LOGS) $(addprefix --built ,$(OWN_CHECKS_LAYOUT)) \
	    "$(OWN_CHECKS_$*)"

# Scan shift through every chain of the ECO's routed netlist
.PHONY: scan-shift-eco
scan-shift-eco: eco
	$(MAKE) scan-shift-routed ROUTED_DEF=$(ECO_BUILD)/$(DESIGN).def VERIF_BUILD=build/verif/eco

signoff-run:
	$(call measured,$(SIGNOFF_OUT)) $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

eco-signoff-run:
	$(call measured,$(ECO_SIGNOFF_RUN)) signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(ECO_SIGNOFF_RUN)

# Register clock pins of each clock in the 16-warp levels
CLOCKS_OUT      ?= build/clocks
CLOCK_REGISTERS ?= clk_core 12940 clk_cfg 32
clock-report:
	@mkdir -p $(CLOCKS_OUT)
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(SIGNOFF_OUT)/layout/final.def CLOCK_REGISTERS="$(CLOCK_REGISTERS)" \
	  CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CLOCK_OUT=$(CLOCKS_OUT)/$$corner.txt \
	  $(CLOCK_REPORT) > $(CLOCKS_OUT)/$$corner.log 2>&1 \
	    || { tail -5 $(CLOCKS_OUT)/$$corner.log; exit 1; }; \
	done
	@cat $(CLOCKS_OUT)/SS.txt; tail -n +2 -q $(CLOCKS_OUT)/TT.txt $(CLOCKS_OUT)/FF.txt

# Worst setup path of each class of FLOW_BUILD at CLASS_STAGE (place, cts or
# route), in its own timing
CLASS_STAGE ?= route
.PHONY: classes
classes:
	CLASS_STAGE=$(CLASS_STAGE) $(PATH_CLASSES)

# Worst setup and hold of each path class, read from the whole run's reports
MARGINS_OUT   ?= $(SIGNOFF_OUT)
MARGINS_BUILD ?= build/margins
margins:
	python3 scripts/margins_by_class.py $(MARGINS_OUT) --build $(MARGINS_BUILD) --timer "$(MARGINS_TIMER)"

# ------------------------------------------------------------------------------
# Sign-off of the 937.5 MHz grade
# ------------------------------------------------------------------------------

FLOW_938_BUILD   := build/flow_938
SIGNOFF_938_OUT  := build/signoff/938
SIGNOFF_938_800  := build/signoff/938_at_800
BASELINE_938_OUT := build/signoff/baseline_938
SLVT_LEFS         = $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lef]' | tclsh)
W32_SLVT_LEFS     = $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lef]' \
                      | FLOW_GRADE=938 FLOW_OUTLINE=w32 tclsh)

.PHONY: signoff-938-run signoff-938-800-run baseline-938 margins-938 check-outline-938 slvt-share \
        check-slvt-cases check-outline-cases clock-report-938 scan-shift-938 views-938 check-views-938

signoff-938-run:
	$(call measured,$(SIGNOFF_938_OUT)) signoff run signoff/$(DESIGN)_938.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_938_OUT)

signoff-938-800-run:
	$(call measured,$(SIGNOFF_938_800)) signoff run signoff/$(DESIGN)_938_at_800.toml -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_938_800)

# The released 800 MHz ECO database at this grade's constraints, timing only,
# and its misses by class: the cost of the grade before any change.
baseline-938: eco
	-signoff run signoff/$(DESIGN)_938.toml --only timing -j 8 --out $(BASELINE_938_OUT) \
	    -D synth=$(FLOW_BUILD)/synth -D layout=$(ECO_BUILD)
	$(MAKE) margins MARGINS_OUT=$(BASELINE_938_OUT) MARGINS_BUILD=build/margins/baseline_938 FLOW_GRADE=938

# Worst setup and hold of each port group, from a whole run's timing tables
PORT_TIMING_OUT ?= $(SIGNOFF_OUT)
.PHONY: port-timing port-timing-938
port-timing:
	python3 scripts/port_timing.py $(PORT_TIMING_OUT)

port-timing-938:
	python3 scripts/port_timing.py $(SIGNOFF_938_OUT)

margins-938:
	$(MAKE) margins MARGINS_OUT=$(SIGNOFF_938_OUT) MARGINS_BUILD=build/margins/938 FLOW_GRADE=938

# Same outline as the 800 MHz ECO database: die, rows, macro places and pin
# order, and the power grid wire for wire both ways; and no banned cell.
check-outline-938:
	python3 scripts/check_outline.py $(ECO_BUILD)/$(DESIGN).def $(FLOW_938_BUILD)/final/$(DESIGN).def
	python3 scripts/check_grid.py $(ECO_BUILD)/$(DESIGN).def $(FLOW_938_BUILD)/final/$(DESIGN).def
	python3 scripts/check_grid.py $(FLOW_938_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/$(DESIGN).def
	python3 scripts/check_banned.py $(FLOW_938_BUILD)/final/$(DESIGN).def --banned $(KIT_BUILD)/banned.txt

# SLVT share of every signed-off database, counted from its DEF
slvt-share:
	python3 scripts/slvt_share.py $(FLOW_BUILD)/final/$(DESIGN).def $(addprefix --lef ,$(SLVT_LEFS))
	python3 scripts/slvt_share.py $(ECO_BUILD)/$(DESIGN).def $(addprefix --lef ,$(SLVT_LEFS))
	python3 scripts/slvt_share.py $(FLOW_938_BUILD)/final/$(DESIGN).def $(addprefix --lef ,$(SLVT_LEFS))
	python3 scripts/slvt_share.py $(COMPACT_BUILD)/final/$(DESIGN).def $(addprefix --lef ,$(SLVT_LEFS))
	python3 scripts/slvt_share.py $(W32_BUILD)/final/$(W32_DESIGN).def $(addprefix --lef ,$(W32_SLVT_LEFS))

# The outline check must fail a moved macro and a moved pin.
OUTLINE_CASES := tests/cases/outline
check-outline-cases:
	@mkdir -p build/checks
	python3 scripts/check_outline.py $(OUTLINE_CASES)/reference.def $(OUTLINE_CASES)/reference.def
	@for case in moved_macro:'DIFFERENT macro' moved_pin:'DIFFERENT pin'; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  python3 scripts/check_outline.py $(OUTLINE_CASES)/reference.def $(OUTLINE_CASES)/$$name.def \
	    > build/checks/outline_$$name.log; \
	  if [ $$? -ne 1 ] || ! grep -q "^$$fault" build/checks/outline_$$name.log; then \
	    cat build/checks/outline_$$name.log; echo "check_outline passed $$name.def"; exit 1; fi; \
	  grep -m1 "^DIFFERENT" build/checks/outline_$$name.log; \
	done

# The share check must fail a layout with two SLVT cells of three.
check-slvt-cases:
	@mkdir -p build/checks
	python3 scripts/slvt_share.py tests/cases/eco/clean.def $(addprefix --lef ,$(SLVT_LEFS))
	@python3 scripts/slvt_share.py tests/cases/slvt/over.def $(addprefix --lef ,$(SLVT_LEFS)) > build/checks/slvt_over.log; \
	  if [ $$? -ne 1 ] || ! grep -q '^FAIL slvt_share' build/checks/slvt_over.log; then \
	    cat build/checks/slvt_over.log; echo "slvt_share passed over.def"; exit 1; fi; \
	  grep '^FAIL' build/checks/slvt_over.log

clock-report-938:
	$(MAKE) clock-report SIGNOFF_OUT=$(SIGNOFF_938_OUT) CLOCKS_OUT=build/clocks/938 FLOW_GRADE=938

scan-shift-938:
	$(MAKE) scan-shift-routed ROUTED_DEF=$(FLOW_938_BUILD)/final/$(DESIGN).def \
	    ROUTED_CHAINS=$(FLOW_938_BUILD)/place/scan_chains.txt VERIF_BUILD=build/verif/938

views-938 check-views-938:
	$(MAKE) $(patsubst %-938,%,$@) VIEWS_SOURCE=938 FLOW_GRADE=938 FLOW_BUILD=$(FLOW_938_BUILD)

# ------------------------------------------------------------------------------
# Sign-off of the compact outline
# ------------------------------------------------------------------------------

COMPACT_OUT     := build/signoff/compact
COMPACT_800_OUT := build/signoff/compact_at_800

.PHONY: signoff-compact-run signoff-compact-800-run margins-compact margins-compact-800 port-timing-compact \
        check-banned-compact clock-report-compact scan-shift-compact views-compact check-views-compact \
        check-pin-order-placed

signoff-compact-run:
	$(call measured,$(COMPACT_OUT)) signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(COMPACT_OUT)

signoff-compact-800-run:
	$(call measured,$(COMPACT_800_OUT)) signoff run signoff/$(DESIGN)_compact_at_800.toml -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) --out $(COMPACT_800_OUT)

margins-compact:
	$(MAKE) margins MARGINS_OUT=$(COMPACT_OUT) MARGINS_BUILD=build/margins/compact $(COMPACT)

margins-compact-800:
	$(MAKE) margins MARGINS_OUT=$(COMPACT_800_OUT) MARGINS_BUILD=build/margins/compact_at_800 $(COMPACT)

port-timing-compact:
	python3 scripts/port_timing.py $(COMPACT_OUT)
	python3 scripts/port_timing.py $(COMPACT_800_OUT)

check-banned-compact:
	python3 scripts/check_banned.py $(COMPACT_BUILD)/final/$(DESIGN).def --banned $(KIT_BUILD)/banned.txt

clock-report-compact:
	$(MAKE) clock-report SIGNOFF_OUT=$(COMPACT_OUT) CLOCKS_OUT=build/clocks/compact $(COMPACT)

scan-shift-compact:
	$(MAKE) scan-shift-routed ROUTED_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def \
	    ROUTED_CHAINS=$(COMPACT_BUILD)/place/scan_chains.txt VERIF_BUILD=build/verif/compact

views-compact check-views-compact:
	$(MAKE) $(patsubst %-compact,%,$@) VIEWS_SOURCE=compact $(COMPACT)

# The placed compact layout against the placed 800 MHz one, where CI has no
# released database
check-pin-order-placed:
	$(MAKE) check-pin-order-compact PIN_ORDER_REFERENCE=$(FLOW_BUILD)/place/$(DESIGN).def \
	    PIN_ORDER_LAYOUT=$(COMPACT_BUILD)/place/$(DESIGN).def

# ------------------------------------------------------------------------------
# 32-warp derivative
# ------------------------------------------------------------------------------

# The flow's targets with -w32 appended build the derivative in its own folder,
# at the 937.5 MHz grade, from the patched copy of the RTL. Its pins keep the
# 800 MHz floorplan's order, with each new warp bit after bit 3 of its field.
W32_DESIGN := spree_oc_w32
W32_BUILD  ?= build/flow_w32
W32_RTL    ?= build/w32/rtl
W32_WARPS  := issue_warp dispatch_warp alu_wb_warp load_warp
W32_PINS   := $(foreach field,$(W32_WARPS),--insert '$(field)[4]:$(field)[3]')
# The gap between the macros of a column and the read fields on both sides of it
W32_USAGE  := --gap-limit 60 --seam-height 106
W32        := DESIGN=$(W32_DESIGN) FLOW_GRADE=938 FLOW_OUTLINE=w32 FLOW_BUILD=$(W32_BUILD) \
              FLOW_RTL=$(W32_RTL) EARLY_CONFIG=signoff/$(W32_DESIGN).toml PIN_ORDER_ARGS="$(W32_PINS)" \
              USAGE_ARGS="$(W32_USAGE)"
FLOW_W32   := synth floorplan scan place cts route droute finish picture check-floorplan equivalence early usage \
              classes
.PHONY: $(addsuffix -w32,$(FLOW_W32))
$(addsuffix -w32,$(FLOW_W32)): kit-update floorplan w32-rtl
	$(MAKE) $(patsubst %-w32,%,$@) $(W32)

# Bench, coverage and mutants of the derivative, on its patched RTL
W32_SIGNOFF := signoff run signoff/$(W32_DESIGN).toml
.PHONY: bench-w32 coverage-w32 mutants-w32
bench-w32: w32-rtl
	$(W32_SIGNOFF) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/bench_w32

coverage-w32: w32-rtl
	$(W32_SIGNOFF) --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage_w32

mutants-w32: w32-rtl
	$(W32_SIGNOFF) --only mutants -j $(MUTANTS_JOBS) --out build/signoff/mutants_w32

# Every pin of the derivative keeps its side, layer and order from the released
# 800 MHz database, with each new warp bit after bit 3 of its field, and its
# signal pins are the port list's. CI holds the placed layout to the placed
# 800 MHz one, where it has no released database.
W32_PIN_REFERENCE ?= $(ECO_BUILD)/$(DESIGN).def
W32_PIN_LAYOUT    ?= $(W32_BUILD)/final/$(W32_DESIGN).def
.PHONY: check-pin-order-w32 check-pin-order-w32-placed
check-pin-order-w32:
	@mkdir -p build/checks
	python3 scripts/pin_order.py $(W32_PIN_REFERENCE) $(W32_PINS) -o build/checks/w32_pins_reference.txt
	python3 scripts/check_pin_order.py build/checks/w32_pins_reference.txt $(W32_PIN_LAYOUT) --east-spread 0.95 \
	    --netlist $(W32_BUILD)/synth/$(W32_DESIGN).v --top $(W32_DESIGN)

check-pin-order-w32-placed:
	$(MAKE) check-pin-order-w32 W32_PIN_REFERENCE=$(FLOW_BUILD)/place/$(DESIGN).def \
	    W32_PIN_LAYOUT=$(W32_BUILD)/place/$(W32_DESIGN).def

# ------------------------------------------------------------------------------
# Sign-off of the 32-warp derivative
# ------------------------------------------------------------------------------

W32_OUT     := build/signoff/w32
W32_800_OUT := build/signoff/w32_at_800

.PHONY: signoff-w32-run signoff-w32-800-run margins-w32 margins-w32-800 port-timing-w32 check-banned-w32 \
        clock-report-w32 scan-shift-w32 views-w32 check-views-w32

signoff-w32-run: w32-rtl
	$(call measured,$(W32_OUT)) $(W32_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(W32_OUT)

signoff-w32-800-run: w32-rtl
	$(call measured,$(W32_800_OUT)) signoff run signoff/$(W32_DESIGN)_at_800.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(W32_800_OUT)

margins-w32:
	$(MAKE) margins MARGINS_OUT=$(W32_OUT) MARGINS_BUILD=build/margins/w32 $(W32)

margins-w32-800:
	$(MAKE) margins MARGINS_OUT=$(W32_800_OUT) MARGINS_BUILD=build/margins/w32_at_800 $(W32)

port-timing-w32:
	python3 scripts/port_timing.py $(W32_OUT)
	python3 scripts/port_timing.py $(W32_800_OUT)

check-banned-w32:
	python3 scripts/check_banned.py $(W32_BUILD)/final/$(W32_DESIGN).def --banned $(KIT_BUILD)/banned.txt

# The 32-warp level's registers, with a spare register in each island (40 on
# clk_core, 3 on clk_cfg)
clock-report-w32:
	$(MAKE) clock-report SIGNOFF_OUT=$(W32_OUT) CLOCKS_OUT=build/clocks/w32 $(W32) \
	    CLOCK_REGISTERS="clk_core 13015 clk_cfg 35"

scan-shift-w32:
	$(MAKE) scan-shift-routed ROUTED_DEF=$(W32_BUILD)/final/$(W32_DESIGN).def \
	    ROUTED_CHAINS=$(W32_BUILD)/place/scan_chains.txt VERIF_BUILD=build/verif/w32 $(W32) \
	    SIM_MODELS="$(W32_SIM_MODELS)" SIM_DEFINES="-D SPREE_OC_W32"

views-w32 check-views-w32: w32-rtl
	$(MAKE) $(patsubst %-w32,%,$@) VIEWS_SOURCE=w32 $(W32)
