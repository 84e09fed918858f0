MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)
MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD := $(abspath $(MODEL_DIR)/../../build/murphi)
MODEL_NAMES := bank_messages rmw_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --colour off
MODEL_FAULT_FLAGS = --threads 1 --colour off
MODEL_CFLAGS = -O2 -mcx16

.PHONY: model model-faults model-tools

# protocol models
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v 'states explored\|liveness constraints' $(MODEL_BUILD)/$$name.log | tail -n 60; \
	    echo "model $$name FAILED, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model $$name gave no result"; exit 1; }; \
	  grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$$name.log; \
	done

model-tools:
	apt-get update
	apt-get install -y rumur

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, run make model-tools"; exit 1; }
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin): $(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# faulty variants, each must fail with its own message
# one thread, so that every run gives the same shortest trace
# arguments: variant, model, switches turned on, switches turned off, expected message
define model_fault
model-faults: model-fault-$(1)
.PHONY: model-fault-$(1)
model-fault-$(1): $(MODEL_DIR)/$(2).m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, run make model-tools"; exit 1; }
	sed $(foreach switch,$(3),-e 's/^  $(switch): false;/  $(switch): true;/') \
	  $(foreach switch,$(4),-e 's/^  $(switch): true;/  $(switch): false;/') \
	  $$< > $(MODEL_BUILD)/fault-$(1).m
	@for switch in $(3); do \
	  grep -q "^  $$$$switch: true;" $(MODEL_BUILD)/fault-$(1).m || { echo "switch $$$$switch not set"; exit 1; }; \
	done
	@for switch in $(4); do \
	  grep -q "^  $$$$switch: false;" $(MODEL_BUILD)/fault-$(1).m || { echo "switch $$$$switch not cleared"; exit 1; }; \
	done
	$(RUMUR) $(MODEL_FAULT_FLAGS) --output $(MODEL_BUILD)/fault-$(1).c $(MODEL_BUILD)/fault-$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault-$(1).bin $(MODEL_BUILD)/fault-$(1).c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault-$(1).bin > $(MODEL_BUILD)/fault-$(1).log 2>&1; then \
	  echo "fault $(1) was not caught"; exit 1; \
	fi
	@grep -q "$(5)" $(MODEL_BUILD)/fault-$(1).log || { \
	  grep -v 'states explored' $(MODEL_BUILD)/fault-$(1).log | head -n 20; \
	  echo "fault $(1) failed for another reason"; exit 1; }
	@echo "fault $(1) caught: $(5)"
endef

$(eval $(call model_fault,bank-no-starve-limit,bank_messages,BUG_NO_STARVE_LIMIT,,walk op waits at most the starvation limit))
$(eval $(call model_fault,bank-starve-on-buffer-drain,bank_messages,BUG_STARVE_ON_BUFFER_DRAIN,,deadlock))
$(eval $(call model_fault,bank-hit-needs-counts,bank_messages,BUG_HIT_NEEDS_COUNTS,,one buffer entry per flow))
$(eval $(call model_fault,bank-walk-first,bank_messages,BUG_WALK_FIRST,,flush op issues ahead of counts taken by the drain-buffer op))
$(eval $(call model_fault,rmw-one-way-bypass,rmw_pipeline,BUG_ONE_WAY_BYPASS,STALE_AT_RESET AGE_OPS,write-back differs from the in-order result))
$(eval $(call model_fault,rmw-one-way-bypass-counts,rmw_pipeline,BUG_ONE_WAY_BYPASS,STALE_AT_RESET AGE_OPS CHECK_REFERENCE,counts conserved))
$(eval $(call model_fault,rmw-one-way-bypass-after-clear,rmw_pipeline,BUG_ONE_WAY_BYPASS,,drain hits a record left from before reset))
$(eval $(call model_fault,rmw-no-starve-limit,rmw_pipeline,BUG_NO_STARVE_LIMIT,,walk op waits at most the starvation limit))
$(eval $(call model_fault,rmw-issue-any-cycle,rmw_pipeline,BUG_ISSUE_ANY_CYCLE,STALE_AT_RESET,read and write of the single-port macros in one cycle))
$(eval $(call model_fault,rmw-late-capture,rmw_pipeline,BUG_LATE_CAPTURE,,read data taken from an idle macro))

# leave the including makefile's default goal as it was
.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
