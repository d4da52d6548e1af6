# ----------------------------------------------------------------------------
# model.mk : reference model tests and protocol model checks
# ----------------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model

# The first interpreter that has pytest runs the tests, because pytest may come
# from the distribution rather than with the default interpreter.
MODEL_PYTHON  ?= $(firstword $(foreach python,python3 /usr/bin/python3,$(if $(shell $(python) -c 'import pytest' 2>/dev/null && echo yes),$(python))) python3)

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MURPHI_MODELS := register_port bank

.PHONY: model model-test model-figures

# ============================================================================
# Murphi models
# ============================================================================

# The bank model reports a drain that makes no progress as a stuttering
# deadlock; the register port model checks progress by its liveness property.
DEADLOCK_register_port := stuck
DEADLOCK_bank          := stuttering

# The verifier is compiled for a generic x86-64 target; -mcx16 enables the
# 16-byte compare-and-swap that its lock-free state set needs.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	@mkdir -p $(@D)
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A model that reports an error, crashes or runs past five minutes fails.
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; status=$$?; \
	  grep -A2 "State Space Explored" $$log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    tail -60 $$log; echo "model $$name FAILED (status $$status)"; exit 1; \
	  fi; \
	done

# ============================================================================
# Python reference model
# ============================================================================

model-test:
	cd $(MODEL_DIR) && $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests

model-figures:
	cd $(MODEL_DIR) && $(MODEL_PYTHON) run_workload.py
