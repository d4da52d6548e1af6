# ==============================================================================
# rev1.mk
# Metal revision 1 of the 32-warp derivative
# ==============================================================================

# Revision 1's RTL is the derivative's RTL with eco/rev1/rtl.patch applied,
# built into its own folder (make rev1-rtl). Its synthesized netlist is the
# resynthesis of that RTL, which equivalence proves the patched layout
# against; the layout itself is patched from the base 32-warp routed database.
REV1_RTL     ?= build/w32_rev1/rtl
REV1_PATCH   ?= eco/rev1/rtl.patch
REV1_BUILD   ?= build/flow_w32_rev1
REV1_SOURCES  = $(filter-out %/inputs.sha256,$(W32_RTL_FILES))
REV1_FILES   := $(patsubst $(W32_RTL)/%,$(REV1_RTL)/%,$(W32_RTL_FILES))

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

INPUTS_rev1 = $(INPUTS_w32) $(REV1_PATCH)

.DELETE_ON_ERROR:
$(REV1_RTL)/inputs.sha256: $(INPUTS_rev1) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_rev1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

.PHONY: rev1-rtl rev1-rtl-cases

rev1-rtl: $(REV1_FILES)

$(REV1_FILES) &: $(REV1_RTL)/inputs.sha256 $(W32_RTL_FILES)
	@$(call W32_APPLY,$(REV1_RTL),$(REV1_SOURCES),$(REV1_PATCH))
	@cp -p $< $(REV1_RTL).new/
	@rm -rf $(REV1_RTL) && mv $(REV1_RTL).new $(REV1_RTL)
	@echo "$(REV1_RTL): $(words $(REV1_FILES)) files from $(W32_PATCH) and $(REV1_PATCH)"

# The patch must fail on the derivative's RTL with one line of a hunk's context
# changed, and on a copy that it has already patched.
REV1_CASES ?= build/w32_rev1/cases

rev1-rtl-cases: $(REV1_FILES)
	@rm -rf $(REV1_CASES) && mkdir -p $(REV1_CASES)/changed
	@cp $(REV1_SOURCES) $(REV1_CASES)/changed/
	@sed -i "s/^      3'd5:    read_value = {15'd0, split_enable};$$/      3'd5:    read_value = {15'd0, split_enable}; \/\/ changed/" \
	    $(REV1_CASES)/changed/cfg_registers.sv
	@! cmp -s $(W32_RTL)/cfg_registers.sv $(REV1_CASES)/changed/cfg_registers.sv
	@for case in changed:"$(REV1_CASES)/changed/*.sv" patched:"$(REV1_RTL)/*.sv"; do \
	  name=$${case%%:*}; sources=$${case#*:}; \
	  if ( $(call W32_APPLY,$(REV1_CASES)/$$name,$$sources,$(REV1_PATCH)) ) > $(REV1_CASES)/$$name.out 2>&1; then \
	    echo "$(REV1_PATCH) applied to $$name sources"; exit 1; fi; \
	  if [ -e $(REV1_CASES)/$$name.new ]; then echo "$(REV1_CASES)/$$name.new left behind"; exit 1; fi; \
	  echo "$$name: $$(grep -m1 -i 'failed\|reversed\|can.t find' $(REV1_CASES)/$$name.log)"; \
	done

# ------------------------------------------------------------------------------
# Resynthesis
# ------------------------------------------------------------------------------

REV1  = DESIGN=$(W32_DESIGN) FLOW_GRADE=938 FLOW_OUTLINE=w32 FLOW_BUILD=$(REV1_BUILD) FLOW_RTL=$(REV1_RTL)

.PHONY: synth-rev1
synth-rev1: kit-update floorplan rev1-rtl
	$(MAKE) synth $(REV1)

# ------------------------------------------------------------------------------
# Metal-only layout
# ------------------------------------------------------------------------------

# The patch starts from the base 32-warp routed database, as make builds it, and
# writes every stage into a folder of its own. A stage reruns when the content
# of its inputs changes. The inputs are named for the derivative whatever the
# make that asks for them, so that every caller sees the same sums.
REV1_DESIGN  := spree_oc_w32
REV1_LAYOUT  ?= build/rev1
REV1_START   ?= $(W32_BUILD)/final
REV1_LAYERS  := M3 M4 M5 M6 M7
REV1_SDC     := constraints/$(REV1_DESIGN)_938_func.sdc constraints/$(REV1_DESIGN)_shift.sdc
REV1_ENV      = REV1_START=$(REV1_START)/$(REV1_DESIGN).odb REV1_BUILD=$(REV1_LAYOUT) FLOW_GRADE=938 FLOW_OUTLINE=w32 \
                REV1_SPARES="$(REV1_SPARES)"

# Every function takes the nearest free spare. REV1_SPARES can name a spare
# for a function (function=cell ...) where the nearest one cannot be routed.
REV1_SPARES  ?=

INPUTS_rev1_patch = eco/rev1/patch.tcl $(REV1_START)/$(REV1_DESIGN).def
INPUTS_rev1_route = flow/settings.tcl eco/rev1/route.tcl $(REV1_LAYOUT)/patched.def $(REV1_LAYOUT)/changed_nets.txt
INPUTS_rev1_final = flow/settings.tcl flow/cell_rules.tcl flow/read_design.tcl $(KIT_FILES) $(KIT_BUILD)/inputs.sha256 \
                    eco/rev1/finish.tcl $(REV1_SDC) $(REV1_LAYOUT)/spliced.def

$(REV1_LAYOUT)/%.sha256: $$(INPUTS_rev1_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_rev1_$*); echo "spares $(REV1_SPARES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): $* inputs changed"; fi

$(REV1_LAYOUT)/spliced.def: $(REV1_LAYOUT)/routed.def eco/rev1/splice.py
	python3 eco/rev1/splice.py $(REV1_LAYOUT)/patched.def $< $(REV1_LAYOUT)/changed_nets.txt -o $@

# The GDS viewer exits 0 after an exception in its script, so the merge counts
# as done only when it has printed its last line.
$(REV1_LAYOUT)/$(REV1_DESIGN).gds: $(REV1_LAYOUT)/$(REV1_DESIGN).def flow/gds_merge.py
	FLOW_GRADE=938 FLOW_OUTLINE=w32 klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ \
	    > $(REV1_LAYOUT)/gds_merge.log 2>&1 && grep -q '^gds_merge: ' $(REV1_LAYOUT)/gds_merge.log \
	    || { tail -5 $(REV1_LAYOUT)/gds_merge.log; rm -f $@; exit 1; }

.PHONY: rev1-layout rev1
rev1-layout: finish-w32
	$(MAKE) $(REV1_LAYOUT)/$(REV1_DESIGN).gds

rev1: synth-rev1 rev1-layout

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

REV1_OUT     := build/signoff/w32_rev1
REV1_800_OUT := build/signoff/w32_rev1_at_800
REV1_SIGNOFF := signoff run signoff/$(REV1_DESIGN)_rev1.toml
REV1_FLOW     = $(W32) FLOW_BUILD=$(REV1_BUILD) FLOW_RTL=$(REV1_RTL)

.PHONY: signoff-rev1-run signoff-rev1-800-run margins-rev1 margins-rev1-800 port-timing-rev1 check-banned-rev1 \
        clock-report-rev1 scan-shift-rev1 check-pin-order-rev1 views-rev1 check-views-rev1

signoff-rev1-run: rev1-rtl rev1-tb
	$(call measured,$(REV1_OUT)) $(REV1_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REV1_OUT)

signoff-rev1-800-run: rev1-rtl rev1-tb
	$(call measured,$(REV1_800_OUT)) signoff run signoff/$(REV1_DESIGN)_rev1_at_800.toml -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) --out $(REV1_800_OUT)

margins-rev1:
	$(MAKE) margins MARGINS_OUT=$(REV1_OUT) MARGINS_BUILD=build/margins/w32_rev1 $(REV1_FLOW)

margins-rev1-800:
	$(MAKE) margins MARGINS_OUT=$(REV1_800_OUT) MARGINS_BUILD=build/margins/w32_rev1_at_800 $(REV1_FLOW)

port-timing-rev1:
	python3 scripts/port_timing.py $(REV1_OUT)
	python3 scripts/port_timing.py $(REV1_800_OUT)

check-banned-rev1:
	python3 scripts/check_banned.py $(REV1_LAYOUT)/$(REV1_DESIGN).def --banned $(KIT_BUILD)/banned.txt

# The patch adds no register, so the count is the base revision's.
clock-report-rev1:
	$(MAKE) clock-report SIGNOFF_OUT=$(REV1_OUT) CLOCKS_OUT=build/clocks/w32_rev1 $(REV1_FLOW) \
	    CLOCK_REGISTERS="clk_core 13015 clk_cfg 35"

scan-shift-rev1:
	$(MAKE) scan-shift-routed ROUTED_DEF=$(REV1_LAYOUT)/$(REV1_DESIGN).def \
	    ROUTED_CHAINS=$(W32_BUILD)/place/scan_chains.txt VERIF_BUILD=build/verif/w32_rev1 $(REV1_FLOW) \
	    SIM_MODELS="$(W32_SIM_MODELS)" SIM_DEFINES="-D SPREE_OC_W32"

check-pin-order-rev1:
	$(MAKE) check-pin-order-w32 W32_PIN_LAYOUT=$(REV1_LAYOUT)/$(REV1_DESIGN).def W32_BUILD=$(REV1_BUILD)

views-rev1 check-views-rev1: rev1-rtl
	$(MAKE) $(patsubst %-rev1,%,$@) VIEWS_SOURCE=rev1 $(REV1_FLOW)

# Close-up of the changed nets, highlighted, for the run record
.PHONY: rev1-picture
rev1-picture: $(REV1_LAYOUT)/patch_small.png

$(REV1_LAYOUT)/patch_small.png: $(REV1_LAYOUT)/$(REV1_DESIGN).def eco/rev1/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_GRADE=938 FLOW_OUTLINE=w32 REV1_DEF=$< REV1_NETS=$(REV1_LAYOUT)/changed_nets.txt \
	    REV1_IMAGE=$(REV1_LAYOUT)/patch.png openroad -gui -no_splash eco/rev1/picture.tcl < /dev/null \
	    > $(REV1_LAYOUT)/picture.log 2>&1
	convert $(REV1_LAYOUT)/patch.png -resize 340x -colors 256 $@
