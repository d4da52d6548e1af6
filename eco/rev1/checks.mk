# ==============================================================================
# checks.mk
# Own checks of metal revision 1
# ==============================================================================

REV1_BASE       ?= build/flow_w32/final
REV1_LAYOUT     ?= build/rev1
REV1_TOP        ?= spree_oc_w32
REV1_CHECKS     ?= build/checks
LAYER_CASES     ?= tests/cases/rev1
LAYER_CASES_OUT ?= $(REV1_CHECKS)/rev1_layer_cases

# ------------------------------------------------------------------------------
# Layer comparison
# ------------------------------------------------------------------------------

# The revision may change metal and via masks alone. Cell references, base
# layers, pins, every clock net's wiring and the DEF outside its nets and vias
# must equal the base 32-warp routed layout.
.PHONY: check-layers-rev1 check-layers-cases
check-layers-rev1:
	@mkdir -p $(REV1_CHECKS)
	@python3 scripts/compare_layers.py \
	    --base-gds $(REV1_BASE)/$(REV1_TOP).gds --revision-gds $(REV1_LAYOUT)/$(REV1_TOP).gds \
	    --base-def $(REV1_BASE)/$(REV1_TOP).def --revision-def $(REV1_LAYOUT)/$(REV1_TOP).def \
	    > $(REV1_CHECKS)/rev1_layers.txt; status=$$?; cat $(REV1_CHECKS)/rev1_layers.txt; exit $$status

# The case GDS files are written here by tests/cases/rev1/make_gds.py. The base
# must equal itself, the metal revision must pass, and each planted fault must
# fail on its own finding: a clock root found only upstream of a clock buffer,
# a leaf clock net found only by its clock pin, a base layer shape, a moved
# cell, a missing file and an unparsed DEF line.
LAYER_CASE = python3 scripts/compare_layers.py --base-gds $(LAYER_CASES_OUT)/base.gds \
             --base-def $(LAYER_CASES)/base.def --revision-gds $(LAYER_CASES_OUT)/$(1) \
             --revision-def $(2) > $(LAYER_CASES_OUT)/$(3).txt

define LAYER_CASE_FAILS
	@if $(call LAYER_CASE,$(1),$(2),$(3)); then echo "$(3): passed"; exit 1; fi
	@grep -m1 "^FAIL $(4)" $(LAYER_CASES_OUT)/$(3).txt

endef

check-layers-cases:
	@rm -rf $(LAYER_CASES_OUT) && mkdir -p $(LAYER_CASES_OUT)
	python3 $(LAYER_CASES)/make_gds.py $(LAYER_CASES_OUT)
	$(call LAYER_CASE,base.gds,$(LAYER_CASES)/base.def,same)
	@grep -q "^  masks changed  *none$$" $(LAYER_CASES_OUT)/same.txt
	@grep "^  clock nets  " $(LAYER_CASES_OUT)/same.txt
	$(call LAYER_CASE,metal.gds,$(LAYER_CASES)/signal.def,metal)
	@grep "^  masks changed  *V2 M3$$" $(LAYER_CASES_OUT)/metal.txt
	@grep "^  shapes changed, mask equal  *M2$$" $(LAYER_CASES_OUT)/metal.txt
	@grep "^  signal nets changed  *1 " $(LAYER_CASES_OUT)/metal.txt
	$(call LAYER_CASE_FAILS,base.gds,$(LAYER_CASES)/clock.def,clock_root,clock net clk_core: wiring differs)
	$(call LAYER_CASE_FAILS,base.gds,$(LAYER_CASES)/clock_leaf.def,clock_leaf,clock net clknet_1_0_clk_core: wiring differs)
	$(call LAYER_CASE_FAILS,base_layer.gds,$(LAYER_CASES)/base.def,base_layer,base layer LISD drawing (17/0): 1 shapes added)
	$(call LAYER_CASE_FAILS,moved.gds,$(LAYER_CASES)/base.def,moved,cell references differ: 1 added)
	$(call LAYER_CASE_FAILS,missing.gds,$(LAYER_CASES)/base.def,missing,no GDS at)
	@sed 's/^COMPONENTS 4 ;$$/COMPONENTS 4 ;\n    garbage/' $(LAYER_CASES)/base.def > $(LAYER_CASES_OUT)/unparsed.def
	$(call LAYER_CASE_FAILS,base.gds,$(LAYER_CASES_OUT)/unparsed.def,unparsed,.*unparsed COMPONENTS line 'garbage')

# ------------------------------------------------------------------------------
# Floorplan with used spares
# ------------------------------------------------------------------------------

# The revision wires in REV1_USED_SPARES spare cells, which keep their master,
# place and status from the base layout. The reach of the islands left whole
# is reported and not held to the base layout's bound.
REV1_USED_SPARES ?= 5
.PHONY: check-floorplan-rev1
check-floorplan-rev1:
	@mkdir -p $(REV1_CHECKS)
	@python3 scripts/check_floorplan.py --settings flow/settings.tcl --grade 938 --outline w32 \
	    --banned $(KIT_BUILD)/banned.txt --def $(REV1_LAYOUT)/$(REV1_TOP).def \
	    --used-spares $(REV1_USED_SPARES) --spare-reference $(REV1_BASE)/$(REV1_TOP).def \
	    > $(REV1_CHECKS)/rev1_floorplan.txt; status=$$?; cat $(REV1_CHECKS)/rev1_floorplan.txt; exit $$status

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# The derivative's check on the revision's RTL
REV1_RTL_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/spree_oc_w32_rev1.json'))['files']))")

.PHONY: xcheck-rev1
xcheck-rev1: rev1-rtl
	$(MAKE) xcheck-w32 W32_RTL_SOURCES="$(REV1_RTL_SOURCES)" VERIF_BUILD=build/verif/rev1
