# ==============================================================================
# lp.mk
# RTL and layout of the low-power 16-warp layout
# ==============================================================================

# The low-power layout keeps the top spree_oc, its ports and pin order, and is
# built from the frozen rtl/ with lp/rtl.patch applied, in its own folder
# (make lp-rtl), with the compact outline's core and the spare islands.
LP_RTL     ?= build/lp/rtl
LP_PATCH   ?= lp/rtl.patch
LP_SOURCES := $(sort $(wildcard rtl/*.sv))
LP_BUILD   ?= build/flow_lp
LP_RTL_FILES := $(addprefix $(LP_RTL)/,$(notdir $(LP_SOURCES)))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

INPUTS_lp := $(LP_SOURCES) $(LP_PATCH)

.DELETE_ON_ERROR:
$(LP_RTL)/inputs.sha256: $(INPUTS_lp) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_lp) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

.PHONY: lp-rtl lp-rtl-cases
lp-rtl: $(LP_RTL_FILES)

$(LP_RTL_FILES) &: $(LP_RTL)/inputs.sha256
	@$(call W32_APPLY,$(LP_RTL),$(LP_SOURCES),$(LP_PATCH))
	@cp -p $< $(LP_RTL).new/
	@rm -rf $(LP_RTL) && mv $(LP_RTL).new $(LP_RTL)
	@echo "$(LP_RTL): $(words $(LP_RTL_FILES)) files from $(LP_PATCH)"

# The patch must fail on a copy that it has already patched, leaving no folder
# behind.
LP_CASES ?= build/lp/cases

lp-rtl-cases: $(LP_RTL_FILES)
	@rm -rf $(LP_CASES) && mkdir -p $(LP_CASES)
	@if ( $(call W32_APPLY,$(LP_CASES)/patched,$(LP_RTL)/*.sv,$(LP_PATCH)) ) > $(LP_CASES)/patched.out 2>&1; then \
	  echo "$(LP_PATCH) applied to patched sources"; exit 1; fi
	@if [ -e $(LP_CASES)/patched.new ]; then echo "$(LP_CASES)/patched.new left behind"; exit 1; fi
	@echo "patched: $$(grep -m1 -i 'failed\|reversed' $(LP_CASES)/patched.log)"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow's targets with -lp appended build it in its own folder at the
# 937.5 MHz grade, with the pin order of the 800 MHz floorplan.
LP       := FLOW_GRADE=938 FLOW_OUTLINE=lp FLOW_BUILD=$(LP_BUILD) FLOW_RTL=$(LP_RTL) \
            EARLY_CONFIG=signoff/$(DESIGN)_lp.toml
FLOW_LP  := synth floorplan scan place cts route droute finish picture check-floorplan equivalence early usage \
            classes
.PHONY: $(addsuffix -lp,$(FLOW_LP))
$(addsuffix -lp,$(FLOW_LP)): kit-update floorplan lp-rtl
	$(MAKE) $(patsubst %-lp,%,$@) $(LP)

# ------------------------------------------------------------------------------
# Bench, coverage and mutants on the patched RTL
# ------------------------------------------------------------------------------

LP_SIGNOFF := signoff run signoff/$(DESIGN)_lp.toml
.PHONY: bench-lp coverage-lp mutants-lp xcheck-lp
bench-lp: lp-rtl
	$(LP_SIGNOFF) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/bench_lp

coverage-lp: lp-rtl
	$(LP_SIGNOFF) --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage_lp

mutants-lp: lp-rtl
	$(LP_SIGNOFF) --only mutants -j $(MUTANTS_JOBS) --out build/signoff/mutants_lp

xcheck-lp: lp-rtl
	$(MAKE) xcheck XCHECK_RTL_DIR=$(LP_RTL) VERIF_BUILD=build/verif/lp

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

LP_OUT     := build/signoff/lp
LP_800_OUT := build/signoff/lp_at_800

.PHONY: signoff-lp-run signoff-lp-800-run margins-lp margins-lp-800 port-timing-lp check-banned-lp clock-report-lp \
        scan-shift-lp views-lp check-views-lp check-pin-order-lp slvt-share-lp breakdown-lp

signoff-lp-run: lp-rtl
	$(call measured,$(LP_OUT)) $(LP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LP_OUT)

signoff-lp-800-run: lp-rtl
	$(call measured,$(LP_800_OUT)) signoff run signoff/$(DESIGN)_lp_at_800.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(LP_800_OUT)

margins-lp:
	$(MAKE) margins MARGINS_OUT=$(LP_OUT) MARGINS_BUILD=build/margins/lp $(LP)

margins-lp-800:
	$(MAKE) margins MARGINS_OUT=$(LP_800_OUT) MARGINS_BUILD=build/margins/lp_at_800 $(LP)

port-timing-lp:
	python3 scripts/port_timing.py $(LP_OUT)
	python3 scripts/port_timing.py $(LP_800_OUT)

check-banned-lp:
	python3 scripts/check_banned.py $(LP_BUILD)/final/$(DESIGN).def --banned $(KIT_BUILD)/banned.txt

check-pin-order-lp:
	$(MAKE) check-pin-order-compact PIN_ORDER_LAYOUT=$(LP_BUILD)/final/$(DESIGN).def

slvt-share-lp:
	python3 scripts/slvt_share.py $(LP_BUILD)/final/$(DESIGN).def $(addprefix --lef ,$(SLVT_LEFS))

# The 16-warp registers with a spare register in each island (38 on clk_core,
# 2 on clk_cfg)
LP_CLOCK_REGISTERS := clk_core 12978 clk_cfg 34
clock-report-lp:
	$(MAKE) clock-report SIGNOFF_OUT=$(LP_OUT) CLOCKS_OUT=build/clocks/lp $(LP) \
	    CLOCK_REGISTERS="$(LP_CLOCK_REGISTERS)"

scan-shift-lp:
	$(MAKE) scan-shift-routed ROUTED_DEF=$(LP_BUILD)/final/$(DESIGN).def \
	    ROUTED_CHAINS=$(LP_BUILD)/place/scan_chains.txt VERIF_BUILD=build/verif/lp $(LP)

views-lp check-views-lp: lp-rtl
	$(MAKE) $(patsubst %-lp,%,$@) VIEWS_SOURCE=lp $(LP)

# The power of the low-power layout by class and unit at both periods, each
# against the compact layout's at the same period
breakdown-lp:
	$(MAKE) breakdown BREAKDOWN_RUN=$(COMPACT_OUT) BREAKDOWN_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def \
	    BREAKDOWN_LABEL="compact layout, 1.066 ns"
	$(MAKE) breakdown BREAKDOWN_RUN=$(COMPACT_800_OUT) BREAKDOWN_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def \
	    BREAKDOWN_LABEL="compact layout, 1.25 ns"
	$(MAKE) breakdown BREAKDOWN_RUN=$(LP_OUT) BREAKDOWN_DEF=$(LP_BUILD)/final/$(DESIGN).def \
	    BREAKDOWN_LABEL="low-power layout, 1.066 ns" BREAKDOWN_COMPARE=build/power/$(notdir $(COMPACT_OUT)).csv
	$(MAKE) breakdown BREAKDOWN_RUN=$(LP_800_OUT) BREAKDOWN_DEF=$(LP_BUILD)/final/$(DESIGN).def \
	    BREAKDOWN_LABEL="low-power layout, 1.25 ns" BREAKDOWN_COMPARE=build/power/$(notdir $(COMPACT_800_OUT)).csv
