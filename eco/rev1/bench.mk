# ==============================================================================
# bench.mk
# Testbench and reference model of metal revision 1
# ==============================================================================

# Revision 1's testbench and model tests are those of tb/ and model/ with the
# identification values of eco/rev1/bench.patch and eco/rev1/model.patch, each
# built into its own folder and made again when the content of its inputs
# changes.
REV1_TB            ?= build/w32_rev1/tb
REV1_TB_PATCH      ?= eco/rev1/bench.patch
REV1_TB_SOURCES    := tb/spree_oc_tb_pkg.sv tb/spree_oc_tb.sv
REV1_TB_FILES      := $(addprefix $(REV1_TB)/,$(notdir $(REV1_TB_SOURCES)))

REV1_MODEL         ?= build/w32_rev1/model
REV1_MODEL_PATCH   ?= eco/rev1/model.patch
REV1_MODEL_SOURCES := $(sort $(wildcard model/spree_oc_model/*.py model/tests/*.py))
REV1_MODEL_FILES   := $(patsubst model/%,$(REV1_MODEL)/%,$(REV1_MODEL_SOURCES))

REV1_SIGNOFF       := signoff run signoff/spree_oc_w32_rev1.toml

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

INPUTS_rev1_tb = $(REV1_TB_SOURCES) $(REV1_TB_PATCH)

.DELETE_ON_ERROR:
$(REV1_TB)/inputs.sha256: $(INPUTS_rev1_tb) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_rev1_tb) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

.PHONY: rev1-tb bench-rev1 coverage-rev1 mutants-rev1 faults-rev1

rev1-tb: $(REV1_TB_FILES)

$(REV1_TB_FILES) &: $(REV1_TB)/inputs.sha256
	@$(call W32_APPLY,$(REV1_TB),$(REV1_TB_SOURCES),$(REV1_TB_PATCH))
	@cp -p $< $(REV1_TB).new/
	@rm -rf $(REV1_TB) && mv $(REV1_TB).new $(REV1_TB)
	@echo "$(REV1_TB): $(words $(REV1_TB_FILES)) files from $(REV1_TB_PATCH)"

bench-rev1: rev1-rtl rev1-tb
	$(REV1_SIGNOFF) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/bench_rev1

coverage-rev1: rev1-rtl rev1-tb
	$(REV1_SIGNOFF) --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage_rev1

mutants-rev1: rev1-rtl rev1-tb
	$(REV1_SIGNOFF) --only mutants -j $(MUTANTS_JOBS) --out build/signoff/mutants_rev1

# The planted faults of the configuration, each of which must fail the bench
faults-rev1: rev1-rtl rev1-tb
	$(REV1_SIGNOFF) --only faults -j $(BENCH_JOBS) --out build/signoff/faults_rev1

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

INPUTS_rev1_model = $(REV1_MODEL_SOURCES) $(REV1_MODEL_PATCH)

$(REV1_MODEL)/inputs.sha256: $(INPUTS_rev1_model) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_rev1_model) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

.PHONY: model-test-rev1

# The copy keeps the folders of model/, so that the tests import the patched
# package beside them.
$(REV1_MODEL_FILES) &: $(REV1_MODEL)/inputs.sha256
	@rm -rf $(REV1_MODEL).new && mkdir -p $(REV1_MODEL).new
	@cd model && cp --parents $(patsubst model/%,%,$(REV1_MODEL_SOURCES)) $(abspath $(REV1_MODEL)).new/
	@patch -p2 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(REV1_MODEL).new \
	    -i $(abspath $(REV1_MODEL_PATCH)) < /dev/null > $(REV1_MODEL).log 2>&1 \
	    || { cat $(REV1_MODEL).log; rm -rf $(REV1_MODEL).new; exit 1; }
	@cp -p $< $(REV1_MODEL).new/
	@rm -rf $(REV1_MODEL) && mv $(REV1_MODEL).new $(REV1_MODEL)
	@echo "$(REV1_MODEL): $(words $(REV1_MODEL_FILES)) files from $(REV1_MODEL_PATCH)"

model-test-rev1: $(REV1_MODEL_FILES)
	cd $(REV1_MODEL) && $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests
