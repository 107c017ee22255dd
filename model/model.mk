# MURPHI MODELS

MODEL_DIR    := model/murphi
MODEL_BUILD  := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

RUMUR        ?= rumur
MODEL_CC     ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR_FLAGS  := --deadlock-detection stuck --colour off

MODEL_NAMES  := messages bank_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_DIR)/faults/*.patch)))

# Each verifier takes MODEL_THREADS cores, so the runs go one at a time.
.NOTPARALLEL: model

.PHONY: model model-clean $(addprefix model-,$(MODEL_NAMES)) $(addprefix model-fault-,$(MODEL_FAULTS))

model: $(addprefix model-,$(MODEL_NAMES)) $(addprefix model-fault-,$(MODEL_FAULTS))
	@echo "model: $(words $(MODEL_NAMES)) models pass, $(words $(MODEL_FAULTS)) faulty variants fail as expected"

# The verifier exits 0 only when it explored every state and proved every
# property. A time-out, a crash or a summary without "No error found" fails.
define model_run
	mkdir -p $(MODEL_BUILD)/$(1)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(3) --output $(MODEL_BUILD)/$(1)/verifier.c $(2) > $(MODEL_BUILD)/$(1)/rumur.log 2>&1
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)/verifier $(MODEL_BUILD)/$(1)/verifier.c -lpthread
	/usr/bin/time -f "wall %e s" -o $(MODEL_BUILD)/$(1)/time.txt \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)/verifier > $(MODEL_BUILD)/$(1)/check.log 2>&1; \
	  echo $$? > $(MODEL_BUILD)/$(1)/status
endef

$(addprefix model-,$(MODEL_NAMES)): model-%:
	$(call model_run,$*,$(MODEL_DIR)/$*.m,$(MODEL_THREADS))
	@status=$$(cat $(MODEL_BUILD)/$*/status); \
	if [ "$$status" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*/check.log; then \
	  echo "PASS $*: $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*/check.log | tr -s ' \t' ' '), $$(cat $(MODEL_BUILD)/$*/time.txt)"; \
	else \
	  echo "FAIL $*: exit $$status, see $(MODEL_BUILD)/$*/check.log"; \
	  grep -E "failed|violated|error|deadlock" $(MODEL_BUILD)/$*/check.log | head -5; \
	  exit 1; \
	fi

# A faulty variant must stop inside the time limit with the error named in
# its .expect file. The covers are removed first, and one thread is used,
# so that the shortest counterexample is reported and an unreached case
# cannot stand in for it.
$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%:
	mkdir -p $(MODEL_BUILD)/fault_$*
	cp $(MODEL_DIR)/$(firstword $(subst -, ,$*)).m $(MODEL_BUILD)/fault_$*/patched.m
	patch --quiet $(MODEL_BUILD)/fault_$*/patched.m < $(MODEL_DIR)/faults/$*.patch
	awk '/^cover / { skip = 1 } !skip { print } skip && /;[[:space:]]*$$/ { skip = 0 }' \
	  $(MODEL_BUILD)/fault_$*/patched.m > $(MODEL_BUILD)/fault_$*/model.m
	$(call model_run,fault_$*,$(MODEL_BUILD)/fault_$*/model.m,1)
	@status=$$(cat $(MODEL_BUILD)/fault_$*/status); \
	expect=$$(cat $(MODEL_DIR)/faults/$*.expect); \
	if [ "$$status" = 1 ] && grep -qF "$$expect" $(MODEL_BUILD)/fault_$*/check.log; then \
	  echo "FAIL as expected $*: $$expect, $$(grep -c '^Rule' $(MODEL_BUILD)/fault_$*/check.log) steps"; \
	else \
	  echo "UNEXPECTED $*: exit $$status, no '$$expect', see $(MODEL_BUILD)/fault_$*/check.log"; \
	  exit 1; \
	fi

model-clean:
	rm -rf $(MODEL_BUILD)
