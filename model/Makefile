# ----------------------------------------------------------------------------
# Makefile
# Reference model self-test and Murphi model checks
# ----------------------------------------------------------------------------

RUMUR   ?= rumur
CC      ?= gcc
PYTHON  ?= python3
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/model

# Never -march=native, the verifier must run on any host
MODEL_CFLAGS = -O2 -mcx16 -std=c11 -pthread

# The pipeline clock rule is always enabled, so it relies on its liveness property
DEADLOCK_rau_messages = stuck
DEADLOCK_rau_pipeline = off

MODELS = rau_messages rau_pipeline

.PHONY: model self-test $(MODELS)

model: self-test $(MODELS)

self-test:
	$(PYTHON) rau_model.py --self-test

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# A run that times out or ends without the verifier's clean status fails
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 ; \
	status=$$? ; \
	grep -A3 "^Status" $(BUILD)/$*.log ; \
	grep "states, .* rules fired" $(BUILD)/$*.log ; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log
