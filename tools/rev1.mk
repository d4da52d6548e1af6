# ==============================================================================
# rev1.mk
# Layout command lines of metal revision 1
# ==============================================================================

# The route tries each top layer from the lowest up and stops at the first
# that routes the changed nets cleanly; route.tcl exits 3 on a layer that
# leaves a violation.
$(REV1_LAYOUT)/patched.def $(REV1_LAYOUT)/changed_nets.txt &: $(REV1_LAYOUT)/patch.sha256
	$(call run_logged,$(REV1_ENV) $(LAYOUT) eco/rev1/patch.tcl,$(REV1_LAYOUT)/patch.log)

$(REV1_LAYOUT)/routed.def: $(REV1_LAYOUT)/route.sha256
	@rm -f $@
	@for layer in $(REV1_LAYERS); do \
	  echo "$(LAYOUT) eco/rev1/route.tcl (up to $$layer)"; \
	  $(REV1_ENV) REV1_TOP_LAYER=$$layer $(LAYOUT) eco/rev1/route.tcl > $(REV1_LAYOUT)/route_$$layer.log 2>&1; \
	  status=$$?; grep '^route:' $(REV1_LAYOUT)/route_$$layer.log; \
	  if [ $$status -eq 0 ]; then echo $$layer > $(REV1_LAYOUT)/route_top_layer.txt; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -40 $(REV1_LAYOUT)/route_$$layer.log; exit 1; fi; \
	done; echo "no top layer up to $(lastword $(REV1_LAYERS)) routes the changed nets"; exit 1

$(REV1_LAYOUT)/$(REV1_DESIGN).def: $(REV1_LAYOUT)/final.sha256
	$(call run_logged,$(REV1_ENV) $(LAYOUT) eco/rev1/finish.tcl,$(REV1_LAYOUT)/finish.log)

# The patch stage must pass the placed 32-warp database, and refuse a spare
# that is missing, one of the wrong type, and, on the database that it has
# just patched, each spare that it used there.
REV1_PATCH_CASES ?= build/w32_rev1/patch_cases
REV1_CASE_ENV     = REV1_START=$(W32_BUILD)/place/$(REV1_DESIGN).odb FLOW_GRADE=938 FLOW_OUTLINE=w32

.PHONY: rev1-patch-cases
rev1-patch-cases:
	@rm -rf $(REV1_PATCH_CASES) && mkdir -p $(REV1_PATCH_CASES)
	$(REV1_CASE_ENV) REV1_BUILD=$(REV1_PATCH_CASES)/good $(LAYOUT) eco/rev1/patch.tcl > $(REV1_PATCH_CASES)/good.log 2>&1 \
	    || { tail -20 $(REV1_PATCH_CASES)/good.log; exit 1; }
	@grep '^patch: ' $(REV1_PATCH_CASES)/good.log
	@used=$$(awk 'NR > 1 { printf "%s=%s ", $$1, $$3 }' $(REV1_PATCH_CASES)/good/spares_used.txt); \
	  for case in missing:"decode=spare_c0_r99_nor2x1_0":"is missing" \
	              wrong_type:"decode=spare_c0_r06_invx2_0":"is a INVx2, not a NOR2x1" \
	              used:"$$used":"is used"; do \
	    name=$${case%%:*}; rest=$${case#*:}; spares=$${rest%%:*}; expected=$${rest#*:}; \
	    start=$(W32_BUILD)/place/$(REV1_DESIGN).odb; \
	    if [ $$name = used ]; then start=$(REV1_PATCH_CASES)/good/patched.odb; fi; \
	    if FLOW_GRADE=938 FLOW_OUTLINE=w32 REV1_START=$$start REV1_BUILD=$(REV1_PATCH_CASES)/$$name \
	         REV1_SPARES="$$spares" $(LAYOUT) eco/rev1/patch.tcl > $(REV1_PATCH_CASES)/$$name.log 2>&1; then \
	      echo "the patch stage took the $$name spares $$spares"; exit 1; fi; \
	    if ! grep -q "^patch: FAIL .*$$expected" $(REV1_PATCH_CASES)/$$name.log; then \
	      tail -5 $(REV1_PATCH_CASES)/$$name.log; echo "the patch stage failed the $$name case for another reason"; exit 1; fi; \
	    grep -m1 '^patch: FAIL' $(REV1_PATCH_CASES)/$$name.log; \
	  done
