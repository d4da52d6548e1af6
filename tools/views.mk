# ==============================================================================
# views.mk
# Router sessions of the hand-off views
# ==============================================================================

# One session writes the abstract, netlists and mode constraints, and one more
# for each corner its parasitics and timing model. The sessions are small, so
# each keeps to two threads and make can run two of them side by side.
VIEWS_LAYOUT := laypnr -threads 2 -no_splash -exit

$(VIEWS_OUT)/$(DESIGN).lef $(VIEWS_OUT)/$(DESIGN).v $(VIEWS_OUT)/$(DESIGN)_pg.v \
$(VIEWS_OUT)/$(DESIGN)_func.sdc $(VIEWS_OUT)/$(DESIGN)_shift.sdc &: $(VIEWS_WORK)/inputs.sha256
	$(call run_logged,$(VIEWS_ENV) $(VIEWS_LAYOUT) flow/views.tcl,$(VIEWS_WORK)/block.log)

$(VIEWS_OUT)/$(DESIGN)_%.lib $(VIEWS_OUT)/$(DESIGN)_%.spef: $(VIEWS_WORK)/inputs.sha256
	$(call run_logged,VIEWS_CORNER=$* $(VIEWS_ENV) $(VIEWS_LAYOUT) flow/views.tcl,$(VIEWS_WORK)/$*.log)
