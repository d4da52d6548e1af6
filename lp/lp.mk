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
