# ==============================================================================
# views.mk
# Hand-off views from the frozen or the ECO database
# ==============================================================================

# ------------------------------------------------------------------------------
# Source
# ------------------------------------------------------------------------------

VIEWS_ECO_DIR ?= build/eco
VIEWS_KIT_DIR ?= build/kit

# The ECO database is the one handed off once it exists. VIEWS_SOURCE=frozen
# still builds the views of the frozen routed design, with the installed kit.
# VIEWS_SOURCE=938 builds those of the 937.5 MHz grade's routed design, with
# the kit update (make views-938). Its pins are held to the 800 MHz ECO
# database's, as that database's whole sign-off run wrote it, so that nothing
# here rebuilds the ECO in the grade's setting. VIEWS_SOURCE=compact builds
# those of the compact outline (make views-compact), VIEWS_SOURCE=lp those of
# the low-power layout (make views-lp), and VIEWS_SOURCE=w32
# those of the 32-warp derivative (make views-w32), and VIEWS_SOURCE=rev1 those
# of its metal revision 1 (make views-rev1), each with the pins of its own
# database as its whole sign-off run wrote it.
VIEWS_SOURCE ?= $(if $(wildcard $(VIEWS_ECO_DIR)/$(DESIGN).odb),eco,frozen)

ifeq ($(VIEWS_SOURCE),eco)
VIEWS_DB_DIR  ?= $(VIEWS_ECO_DIR)
VIEWS_LIB_DIR ?= $(VIEWS_KIT_DIR)/lib
VIEWS_RULES   ?= $(VIEWS_KIT_DIR)/rcx_patterns.rules
else ifeq ($(VIEWS_SOURCE),938)
VIEWS_DB_DIR  ?= $(FLOW_BUILD)/final
VIEWS_LIB_DIR ?= $(VIEWS_KIT_DIR)/lib
VIEWS_RULES   ?= $(VIEWS_KIT_DIR)/rcx_patterns.rules
PINS_FROM     ?= build/signoff/eco/layout/final.def
else ifeq ($(VIEWS_SOURCE),compact)
VIEWS_DB_DIR  ?= $(FLOW_BUILD)/final
VIEWS_LIB_DIR ?= $(VIEWS_KIT_DIR)/lib
VIEWS_RULES   ?= $(VIEWS_KIT_DIR)/rcx_patterns.rules
PINS_FROM     ?= build/signoff/compact/layout/final.def
else ifeq ($(VIEWS_SOURCE),lp)
VIEWS_DB_DIR  ?= $(FLOW_BUILD)/final
VIEWS_LIB_DIR ?= $(VIEWS_KIT_DIR)/lib
VIEWS_RULES   ?= $(VIEWS_KIT_DIR)/rcx_patterns.rules
PINS_FROM     ?= build/signoff/lp/layout/final.def
else ifeq ($(VIEWS_SOURCE),w32)
VIEWS_DB_DIR  ?= $(FLOW_BUILD)/final
VIEWS_LIB_DIR ?= $(VIEWS_KIT_DIR)/lib
VIEWS_RULES   ?= $(VIEWS_KIT_DIR)/rcx_patterns.rules
PINS_FROM     ?= build/signoff/w32/layout/final.def
else ifeq ($(VIEWS_SOURCE),rev1)
VIEWS_DB_DIR  ?= build/rev1
VIEWS_LIB_DIR ?= $(VIEWS_KIT_DIR)/lib
VIEWS_RULES   ?= $(VIEWS_KIT_DIR)/rcx_patterns.rules
PINS_FROM     ?= build/signoff/w32_rev1/layout/final.def
else ifeq ($(VIEWS_SOURCE),frozen)
VIEWS_DB_DIR  ?= $(FLOW_BUILD)/final
VIEWS_LIB_DIR ?=
VIEWS_RULES   ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
else
$(error VIEWS_SOURCE is '$(VIEWS_SOURCE)', not eco, frozen, 938, compact, lp, w32 or rev1)
endif
PINS_FROM    ?= $(FLOW_BUILD)/final/$(DESIGN).def

VIEWS_OUT    ?= build/views/$(VIEWS_SOURCE)
VIEWS_WORK   := $(VIEWS_OUT)/work
VIEW_CORNERS := SS TT FF
VIEW_FILES   := $(addprefix $(VIEWS_OUT)/$(DESIGN), .gds .lef .v _pg.v _func.sdc _shift.sdc _pins.txt _source.txt \
                    $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))
FROZEN_PINS  := $(VIEWS_WORK)/frozen_pins.txt

# Every router session of the views reads the same source.
VIEWS_ENV     = VIEWS_DATABASE=$(VIEWS_DB_DIR)/$(DESIGN).odb VIEWS_RULES=$(VIEWS_RULES) \
                VIEWS_LIB_DIR=$(VIEWS_LIB_DIR) VIEWS_OUT=$(VIEWS_OUT)
VIEWS_INPUTS := flow/settings.tcl flow/views.tcl $(MODE_SDC) $(VIEWS_DB_DIR)/$(DESIGN).odb $(VIEWS_RULES) \
                $(if $(VIEWS_LIB_DIR),$(sort $(wildcard $(VIEWS_LIB_DIR)/*.lib $(VIEWS_LIB_DIR)/*.lib.gz)))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

.PHONY: views check-views check-views-cases

views: $(VIEW_FILES)

$(VIEWS_WORK)/inputs.sha256: $(VIEWS_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

$(VIEWS_OUT)/$(DESIGN).gds: $(VIEWS_DB_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(DESIGN)_pins.txt: $(VIEWS_DB_DIR)/$(DESIGN).def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< -o $@

$(FROZEN_PINS): $(PINS_FROM) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< -o $@

# The record of the source names the database and rules with their sums, so
# that the check can tell a set built from another database.
$(VIEWS_OUT)/$(DESIGN)_source.txt: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DB_DIR)/$(DESIGN).def $(VIEWS_DB_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	@{ echo "# Written by flow/views.mk"; \
	   echo "source   $(VIEWS_SOURCE)"; \
	   echo "liberty  $(or $(VIEWS_LIB_DIR),kit)"; \
	   sha256sum $(VIEWS_DB_DIR)/$(DESIGN).odb $(VIEWS_DB_DIR)/$(DESIGN).def $(VIEWS_DB_DIR)/$(DESIGN).gds $(VIEWS_RULES) \
	     | sed 's/^/sha256   /'; } > $@.new
	@mv $@.new $@
	@cat $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-views: views $(FROZEN_PINS)
	python3 scripts/check_views.py $(VIEWS_OUT) --def $(VIEWS_DB_DIR)/$(DESIGN).def --rtl $(FLOW_RTL)/$(DESIGN).sv \
	    --frozen-pins $(FROZEN_PINS) --source $(VIEWS_SOURCE) --design $(DESIGN)

# The check must pass the good set and fail each bad one for its own fault:
# corners that share the slow delays, an abstract without a pin, a pin moved
# from the frozen design's place, and a set built from the other source.
VIEW_CASES      := tests/cases/views
VIEW_CASE_CHECK := python3 scripts/check_views.py --def $(VIEW_CASES)/die.def --frozen-pins $(VIEW_CASES)/frozen_pins.txt
VIEW_BAD_CASES  := bad_corners:'does not fall' bad_pin:'missing 1' bad_moved_pin:'moved' bad_source:'source frozen'

check-views-cases:
	@mkdir -p build/checks/views
	$(VIEW_CASE_CHECK) --source eco $(VIEW_CASES)/good
	@for case in $(VIEW_BAD_CASES); do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  if $(VIEW_CASE_CHECK) --source eco $(VIEW_CASES)/$$name > build/checks/views/$$name.log 2>&1; then \
	    echo "check_views passed $$name"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL.*$$fault" build/checks/views/$$name.log || { echo "check_views failed $$name otherwise:"; \
	    cat build/checks/views/$$name.log; exit 1; }; \
	done
