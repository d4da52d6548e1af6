# ==============================================================================
# flow.mk
# Stage order and input hashes of the implementation flow
# ==============================================================================

FLOW_BUILD ?= build/flow
FLOW_HOME  ?= /opt/orfs/flow
FLOW_RTL   ?= rtl
export FLOW_BUILD FLOW_HOME FLOW_RTL

DESIGN     ?= spree_oc

# The speed grade: 800 (MHz, the default) or 938, which is built on the kit
# update in a build folder of its own (the Makefile's targets ending in -938).
# Only the functional SDC and the kit differ between the grades.
FLOW_GRADE ?= 800
KIT_BUILD  ?= build/kit
export FLOW_GRADE KIT_BUILD

# The outline: released (the default), compact, or w32, the 32-warp
# derivative. Both are built at the 938 grade in build folders of their own
# (the Makefile's targets ending in -compact and -w32), and keep the pin order
# of the 800 MHz grade's floorplan.
FLOW_OUTLINE ?= released
FLOW_ASPECT  ?=
FLOW_UTIL    ?=
export FLOW_OUTLINE FLOW_ASPECT FLOW_UTIL

# Another grade takes its pins from the 800 MHz grade's floorplan, whose pin
# order make writes into the grade's floorplan folder. PIN_ORDER_ARGS may add
# pins that the released block lacks (the 32-warp derivative's warp bits).
PIN_REFERENCE_DEF ?= build/flow/floorplan/spree_oc.def
PIN_ORDER_ARGS    ?=

ifeq ($(FLOW_GRADE),800)
FUNC_SDC   := constraints/$(DESIGN)_func.sdc
GRADE_KIT  :=
GRADE_PINS :=
else
FUNC_SDC   := constraints/$(DESIGN)_$(FLOW_GRADE)_func.sdc
GRADE_KIT   = $(KIT_FILES) $(KIT_BUILD)/inputs.sha256
GRADE_PINS := $(FLOW_BUILD)/floorplan/pins_reference.txt

$(GRADE_PINS): $(PIN_REFERENCE_DEF) scripts/pin_order.py FORCE
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< $(PIN_ORDER_ARGS) -o $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif
MODE_SDC   := $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc
FLOW_BASE   = flow/settings.tcl flow/cell_rules.tcl flow/read_design.tcl $(GRADE_KIT)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

INPUTS_synth      = flow/settings.tcl flow/cell_rules.tcl tools/synth.tcl $(FUNC_SDC) $(sort $(wildcard $(FLOW_RTL)/*.sv)) \
                    $(GRADE_KIT)
INPUTS_floorplan  = $(FLOW_BASE) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(FUNC_SDC) \
                    $(FLOW_BUILD)/synth/$(DESIGN).v $(GRADE_PINS)
INPUTS_scan       = $(FLOW_BASE) flow/scan_swap.tcl $(FLOW_BUILD)/floorplan/$(DESIGN).odb
INPUTS_place      = $(FLOW_BASE) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(FLOW_BUILD)/scan/$(DESIGN).odb
INPUTS_cts        = $(FLOW_BASE) flow/cts.tcl flow/macro_tap.tcl $(MODE_SDC) $(FLOW_BUILD)/place/$(DESIGN).odb
INPUTS_route      = $(FLOW_BASE) flow/route.tcl $(MODE_SDC) $(FLOW_BUILD)/cts/$(DESIGN).odb
INPUTS_droute     = $(FLOW_BASE) flow/finish.tcl $(MODE_SDC) $(FLOW_BUILD)/route/$(DESIGN).odb
INPUTS_final      = $(FLOW_BASE) flow/hold_fix.tcl $(MODE_SDC) $(FLOW_BUILD)/droute/$(DESIGN).odb

# A stage reruns when the content of its inputs changes, not their dates: the
# hash file is rewritten only when the sums differ. A failed step leaves no
# result behind, so that the next run repeats it.
.DELETE_ON_ERROR:
.SECONDEXPANSION:
$(FLOW_BUILD)/%/inputs.sha256: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan scan place cts route droute finish check-floorplan check-floorplan-cases early

synth:     $(FLOW_BUILD)/synth/$(DESIGN).v
floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb
scan:      $(FLOW_BUILD)/scan/$(DESIGN).odb
place:     $(FLOW_BUILD)/reports/place.txt $(FLOW_BUILD)/place.png
cts:       $(FLOW_BUILD)/reports/cts.txt
route:     $(FLOW_BUILD)/reports/route.txt
droute:    $(FLOW_BUILD)/droute/$(DESIGN).odb
finish:    $(FLOW_BUILD)/reports/final.txt $(FLOW_BUILD)/final/$(DESIGN).gds

# ------------------------------------------------------------------------------
# GDS, picture and checks
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/final/$(DESIGN).gds: $(FLOW_BUILD)/final/$(DESIGN).odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_BUILD)/final/$(DESIGN).def -rd gds_file=$@ \
	    > $(FLOW_BUILD)/final/gds_merge.log 2>&1

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/place/$(DESIGN).def FLOW_IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1

# The routed pictures in runs/ and the README are copies of
# the small one.
.PHONY: picture
picture: $(FLOW_BUILD)/final_small.png

$(FLOW_BUILD)/final_small.png: $(FLOW_BUILD)/final.png
	convert $< -resize 340x -colors 256 $@

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/final/$(DESIGN).def FLOW_IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1

check-floorplan: $(FLOW_BUILD)/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --grade $(FLOW_GRADE) \
	    --outline $(FLOW_OUTLINE) --chains --banned $(KIT_BUILD)/banned.txt \
	    --def $(FLOW_BUILD)/place/$(DESIGN).def --scan-def $(FLOW_BUILD)/scan/$(DESIGN).def

# Each outline's good case must pass its own targets and each planted fault
# must fail on its own finding. The 32-warp cases fail on a gap between a
# column's macros off the M4 pitch, on a read field that faces away from it,
# and on a point of the rows out of a spare island's reach once the island
# nearest the centre is taken out. A layout with one spare wired in must fail
# the base's spare rules, pass with its count of used spares and fail with
# another count. The compact good case must fail the released
# targets, and the compact pins on the released core must pass them, because
# only the compact core size tells that case apart.
FLOORPLAN_CASES := tests/cases/floorplan
RELEASED_CASE   := python3 scripts/check_floorplan.py --grade 800 --outline released --def $(FLOORPLAN_CASES)
COMPACT_CASE    := python3 scripts/check_floorplan.py --grade 938 --outline compact --def $(FLOORPLAN_CASES)
W32_CASE        := python3 scripts/check_floorplan.py --grade 938 --outline w32 --banned $(KIT_BUILD)/banned.txt \
                   --def $(FLOORPLAN_CASES)

check-floorplan-cases: kit-update
	$(RELEASED_CASE)/good.def
	$(RELEASED_CASE)/bad_orientation.def | grep "^FAIL macros: u_bank2.u_sram_hi.u_macro is MX"
	$(RELEASED_CASE)/good_compact.def | grep "^FAIL outline: core is"
	$(RELEASED_CASE)/bad_compact_core.def
	$(COMPACT_CASE)/good_compact.def
	$(COMPACT_CASE)/bad_compact_spread.def | grep "^FAIL pins: the southmost east pin"
	$(COMPACT_CASE)/bad_compact_core.def | grep "^FAIL outline: core is"
	$(COMPACT_CASE)/bad_compact_gap.def | grep "^FAIL pins: the widest east gap"
	$(COMPACT_CASE)/bad_compact_track.def | grep "^FAIL pins: 1 east pins off the tracks"
	$(W32_CASE)/good_w32.def
	$(W32_CASE)/good_compact.def | grep "^FAIL macros: 0 register file macros, not 4"
	$(W32_CASE)/bad_w32_gap.def | grep "^FAIL macros: the gap between banks 0 and 1"
	$(W32_CASE)/bad_w32_read.def | grep "^FAIL macros: the read field of u_bank1"
	$(W32_CASE)/bad_w32_spare.def | grep "^FAIL spares: the point .* from the nearest island, over"
	$(W32_CASE)/used_w32_spare.def | grep "^FAIL spares: 1 spare inputs are not on their island's tie low net"
	out=$$($(W32_CASE)/used_w32_spare.def --used-spares 1 --spare-reference $(FLOORPLAN_CASES)/good_w32.def) && \
	    echo "$$out" | grep "^spare_used spare_c3_r05_xor2x1_0 "
	$(W32_CASE)/used_w32_spare.def --used-spares 2 --spare-reference $(FLOORPLAN_CASES)/good_w32.def | \
	    grep "^FAIL spares: 1 used spares, not 2"

# Global routing usage by layer in the regions that set the outline (the east
# column's M6, the vertical layers across the channel, the seams), with a
# congestion picture
# USAGE_ARGS may set other boxes (the 32-warp derivative's gaps and read fields).
USAGE_ARGS ?=
.PHONY: usage
usage: $(FLOW_BUILD)/reports/route.txt scripts/route_usage.py
	python3 scripts/route_usage.py --def $(FLOW_BUILD)/route/$(DESIGN).def --guide $(FLOW_BUILD)/route/$(DESIGN).guide \
	    --log $(FLOW_BUILD)/route/route.log --png $(FLOW_BUILD)/route_usage.png $(USAGE_ARGS) \
	    > $(FLOW_BUILD)/reports/route_usage.txt
	@cat $(FLOW_BUILD)/reports/route_usage.txt

# An early run times at most seven sessions at once.
EARLY_CONFIG ?= signoff/$(DESIGN).toml
EARLY_JOBS   ?= 7
early: $(FLOW_BUILD)/place/$(DESIGN).odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_BUILD)/place/$(DESIGN).def -j $(EARLY_JOBS) --out $(FLOW_BUILD)/early
