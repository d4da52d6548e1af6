# ==============================================================================
# w32.mk
# RTL of the 32-warp derivative spree_oc_w32
# ==============================================================================

# The derivative's RTL is the frozen rtl/ with w32/rtl.patch applied, built
# into its own folder (make w32-rtl).
W32_RTL     ?= build/w32/rtl
W32_PATCH   ?= w32/rtl.patch
W32_SOURCES := $(sort $(wildcard rtl/*.sv))

# Compile order of design.json, with the derivative's macro wrapper and top
W32_RTL_FILES := $(addprefix $(W32_RTL)/,clock_gate.sv sync_cell.sv reset_sync.sv rf_sram_256.sv issue_buffer.sv \
                 load_buffer.sv alu_wb_register.sv cfg_port.sv cfg_registers.sv budget_scoreboard.sv \
                 bank_arbiter.sv operand_crossbar.sv operand_collector.sv dispatch_stage.sv spree_oc_w32.sv)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# As in the flow, the copy is made again when the content of its inputs
# changes, not their dates.
INPUTS_w32 := $(W32_SOURCES) $(W32_PATCH)

.DELETE_ON_ERROR:
$(W32_RTL)/inputs.sha256: $(INPUTS_w32) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_w32) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

FORCE:

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# $(1) is the folder to build, $(2) the sources and $(3) the patch. The copy
# is patched in $(1).new, which is removed if any hunk fails. Fuzz is off and
# patches that look reversed are refused, so that a patch left behind by a
# change to rtl/ never applies in part or backwards.
W32_APPLY = rm -rf $(1).new && mkdir -p $(1).new && cp $(2) $(1).new/ \
            && patch -p2 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
                 -d $(1).new -i $(abspath $(3)) < /dev/null > $(1).log 2>&1 \
            || { cat $(1).log; rm -rf $(1).new; exit 1; }

.PHONY: w32-rtl w32-rtl-cases

w32-rtl: $(W32_RTL_FILES)

# The hash keeps its date, which is older than the files, and the finished
# folder replaces the old one only at the end.
$(W32_RTL_FILES) &: $(W32_RTL)/inputs.sha256
	@$(call W32_APPLY,$(W32_RTL),$(W32_SOURCES),$(W32_PATCH))
	@cp -p $< $(W32_RTL).new/
	@rm -rf $(W32_RTL) && mv $(W32_RTL).new $(W32_RTL)
	@echo "$(W32_RTL): $(words $(W32_RTL_FILES)) files from $(W32_PATCH)"

# The patch must fail on rtl/ with one line changed inside a hunk's context,
# and on a copy that it has already patched, leaving no folder behind.
W32_CASES ?= build/w32/cases

w32-rtl-cases: $(W32_RTL_FILES)
	@rm -rf $(W32_CASES) && mkdir -p $(W32_CASES)/changed
	@cp $(W32_SOURCES) $(W32_CASES)/changed/
	@sed -i 's/^  input  logic         alu_wb_valid,$$/  input  logic         alu_wb_valid, \/\/ changed/' \
	    $(W32_CASES)/changed/alu_wb_register.sv
	@! cmp -s rtl/alu_wb_register.sv $(W32_CASES)/changed/alu_wb_register.sv
	@for case in changed:"$(W32_CASES)/changed/*.sv" patched:"$(W32_RTL)/*.sv"; do \
	  name=$${case%%:*}; sources=$${case#*:}; \
	  if ( $(call W32_APPLY,$(W32_CASES)/$$name,$$sources,$(W32_PATCH)) ) > $(W32_CASES)/$$name.out 2>&1; then \
	    echo "$(W32_PATCH) applied to $$name sources"; exit 1; fi; \
	  if [ -e $(W32_CASES)/$$name.new ]; then echo "$(W32_CASES)/$$name.new left behind"; exit 1; fi; \
	  echo "$$name: $$(grep -m1 -i 'failed\|reversed' $(W32_CASES)/$$name.log)"; \
	done
