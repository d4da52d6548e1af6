# ==============================================================================
# eco.mk
# Stage order and input hashes of the kit-update ECO
# ==============================================================================

# The frozen routed layout is read where the flow leaves it, and may be taken
# from elsewhere (make eco ECO_START_DIR=...).
ECO_START_DIR ?= $(FLOW_BUILD)/final
ECO_KIT       ?= $(KIT_BUILD)
ECO_BUILD     ?= build/eco
ECO_CASES     := tests/cases/eco
KIT_PLATFORM  := $(FLOW_HOME)/platforms/asap7

ECO_ENV = ECO_START_DEF=$(ECO_START_DIR)/$(DESIGN).def ECO_KIT=$(ECO_KIT) ECO_BUILD=$(ECO_BUILD)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

INPUTS_kit := scripts/kit_update.py $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl
KIT_FILES  := $(addprefix $(ECO_KIT)/,banned.txt replacements.tsv setRC.tcl rcx_patterns.rules)
INPUTS_eco := flow/settings.tcl flow/cell_rules.tcl flow/read_design.tcl eco/eco.tcl $(MODE_SDC) \
              $(ECO_START_DIR)/$(DESIGN).def $(KIT_FILES) $(wildcard $(ECO_KIT)/lib/*.lib*)

# As in the flow, a stage reruns when the content of its inputs changes, not
# their dates.
define input_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.DELETE_ON_ERROR:
$(ECO_KIT)/inputs.sha256: $(INPUTS_kit) FORCE
	$(call input_hash,$(INPUTS_kit))

$(ECO_BUILD)/inputs.sha256: $(INPUTS_eco) FORCE
	$(call input_hash,$(INPUTS_eco))

FORCE:

# ------------------------------------------------------------------------------
# Kit update
# ------------------------------------------------------------------------------

.PHONY: kit-update kit-update-cases

kit-update: $(ECO_KIT)/banned.txt

$(KIT_FILES) &: $(ECO_KIT)/inputs.sha256
	python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(ECO_KIT) > $(ECO_KIT)/kit_update.log 2>&1 \
	    || { cat $(ECO_KIT)/kit_update.log; exit 1; }
	@cat $(ECO_KIT)/kit_update.log

# The update must pass small good rules and stop on rules that lack M3.
kit-update-cases:
	@mkdir -p build/kit_cases
	python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out build/kit_cases/good \
	    --rules $(ECO_CASES)/rules_good.rules --rules-only
	@python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out build/kit_cases/bad \
	    --rules $(ECO_CASES)/rules_without_m3.rules --rules-only > build/kit_cases/rules.log 2>&1; \
	  if [ $$? -ne 1 ] || ! grep -q 'tables for M3' build/kit_cases/rules.log; then \
	    echo "kit_update did not stop on rules_without_m3.rules"; exit 1; fi; \
	  cat build/kit_cases/rules.log

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

.PHONY: eco eco-checks eco-check-cases eco-signoff

eco: $(ECO_BUILD)/$(DESIGN).gds

$(ECO_BUILD)/$(DESIGN).gds: $(ECO_BUILD)/$(DESIGN).def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ > $(ECO_BUILD)/gds_merge.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/gds_merge.log; exit 1; }

# No banned cell, and the power grid of the start, wire for wire.
eco-checks: $(ECO_BUILD)/$(DESIGN).def
	python3 scripts/check_banned.py $< --banned $(ECO_KIT)/banned.txt
	python3 scripts/check_grid.py $(ECO_START_DIR)/$(DESIGN).def $<

# Each check passes the clean case and fails its planted fault for the
# expected reason.
eco-check-cases: $(ECO_KIT)/banned.txt
	@mkdir -p build/kit_cases
	python3 scripts/check_banned.py $(ECO_CASES)/clean.def --banned $(ECO_KIT)/banned.txt
	@for case in banned_flop banned_aoi; do \
	  python3 scripts/check_banned.py $(ECO_CASES)/$$case.def --banned $(ECO_KIT)/banned.txt > build/kit_cases/$$case.log; \
	  if [ $$? -ne 1 ] || ! grep -q '^BANNED' build/kit_cases/$$case.log; then \
	    echo "check_banned did not fail $$case.def"; exit 1; fi; \
	  grep -m1 '^BANNED' build/kit_cases/$$case.log; \
	done
	python3 scripts/check_grid.py $(ECO_CASES)/clean.def $(ECO_CASES)/clean.def
	@python3 scripts/check_grid.py $(ECO_CASES)/clean.def $(ECO_CASES)/moved_strap.def > build/kit_cases/moved_strap.log; \
	  if [ $$? -ne 1 ] || ! grep -q '^MISSING' build/kit_cases/moved_strap.log; then \
	    echo "check_grid did not fail moved_strap.def"; exit 1; fi; \
	  grep -m1 '^MISSING' build/kit_cases/moved_strap.log

# The bench runs too, because the locked goals read its figures.
ECO_SIGNOFF_OUT    ?= build/eco_signoff
ECO_SIGNOFF_CHECKS := corners,parasitics,slack,electrical,frozen,placement,routing,bench,goals

eco-signoff: eco
	signoff run signoff/$(DESIGN)_eco.toml --only $(ECO_SIGNOFF_CHECKS) -j 4 --out $(ECO_SIGNOFF_OUT) \
	    -D start=$(ECO_START_DIR) -D eco=$(ECO_BUILD) -D kit=$(ECO_KIT)
