# ==============================================================================
# eco.mk
# Layout command line of the kit-update ECO
# ==============================================================================

DESIGN    ?= spree_oc
ECO_BUILD ?= build/eco

ECO_LAYOUT := laypnr -threads 6 -no_splash -exit

# Hold repair pads only the endpoints below the margin. By default the router
# also pads endpoints that meet it narrowly, which took 1,258 delay cells where
# 17 endpoints missed.
ECO_HOLD_OPTIONS := -hold_missed_only

$(ECO_BUILD)/$(DESIGN).def: $(ECO_BUILD)/inputs.sha256
	$(call run_logged,$(ECO_ENV) ECO_HOLD_OPTIONS=$(ECO_HOLD_OPTIONS) $(ECO_LAYOUT) eco/eco.tcl,$(ECO_BUILD)/eco.log)
