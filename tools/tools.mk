# ==============================================================================
# tools.mk
# Synthesis and layout command lines
# ==============================================================================

DESIGN     ?= spree_oc
FLOW_BUILD ?= build/flow

SYNTHESIS   := gatesyn
LAYOUT      := laypnr -threads 6 -no_splash -exit
EQUIVALENCE := eqcheck

# Each step writes its log beside its results and shows the tail on failure.
define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(1)"
	@$(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth/inputs.sha256
	$(call run_logged,$(SYNTHESIS) tools/synth.tcl,$(FLOW_BUILD)/synth/synth.log)

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call run_logged,$(LAYOUT) flow/floorplan.tcl,$(FLOW_BUILD)/floorplan/floorplan.log)

$(FLOW_BUILD)/scan/$(DESIGN).odb: $(FLOW_BUILD)/scan/inputs.sha256
	$(call run_logged,$(LAYOUT) flow/scan_swap.tcl,$(FLOW_BUILD)/scan/scan.log)

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.sha256
	$(call run_logged,$(LAYOUT) flow/place.tcl,$(FLOW_BUILD)/place/place.log)

$(FLOW_BUILD)/cts/$(DESIGN).odb: $(FLOW_BUILD)/cts/inputs.sha256
	$(call run_logged,$(LAYOUT) flow/cts.tcl,$(FLOW_BUILD)/cts/cts.log)

$(FLOW_BUILD)/route/$(DESIGN).odb: $(FLOW_BUILD)/route/inputs.sha256
	$(call run_logged,$(LAYOUT) flow/route.tcl,$(FLOW_BUILD)/route/route.log)

$(FLOW_BUILD)/droute/$(DESIGN).odb: $(FLOW_BUILD)/droute/inputs.sha256
	$(call run_logged,$(LAYOUT) flow/finish.tcl,$(FLOW_BUILD)/droute/finish.log)

$(FLOW_BUILD)/final/$(DESIGN).odb: $(FLOW_BUILD)/final/inputs.sha256
	$(call run_logged,$(LAYOUT) flow/hold_fix.tcl,$(FLOW_BUILD)/final/hold_fix.log)

$(FLOW_BUILD)/reports/%.txt: $(FLOW_BUILD)/%/$(DESIGN).odb flow/report.tcl
	$(call run_logged,FLOW_STAGE=$* $(LAYOUT) flow/report.tcl,$(FLOW_BUILD)/reports/$*.log)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(shell realpath -m $(FLOW_BUILD))/equiv

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/place/$(DESIGN).odb $(FLOW_BUILD)/synth/$(DESIGN).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN) $$(tclsh tools/equiv_job.tcl ref_args) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(sort $(wildcard $(FLOW_RTL)/*.sv)) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/equiv_netlist.py $(FLOW_BUILD)/place/$(DESIGN).v $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	tclsh tools/equiv_job.tcl job $(EQUIV_DIR)
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml
