SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

# plain make builds every level to its sign-off files and views
.DEFAULT_GOAL := all
.PHONY: all
all: bank $(if $(wildcard flow/top/top.mk),top-final)

THREADS ?= 8
# The second revision lays out the first revision's netlists in a build folder
# of its own (REVISION=2).
REVISION ?= 1
FIRST_BUILD ?= build
BUILD ?= $(if $(filter 2,$(REVISION)),$(FIRST_BUILD)/rev2,$(FIRST_BUILD))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
TIMER ?= /usr/bin/time

-include models/murphi/model.mk
include tools/tools.mk

# kit views
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS ?= RVT LVT SLVT
asap7_libs = $(foreach vt,$(ASAP7_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
macro_libs = $(foreach macro,$(1),$(ASAP7_LIB_DIR)/$(macro).lib)

# Cells without a scan twin, the scan cells themselves, free clock gates and
# the platform's cells that crowd routing.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG*

# A stage is redone when the content of an input changes. Each input has a
# hash file that is rewritten only when the hash differs. The new hash goes to a
# file of this shell's own, so that two make calls that hash the same input at
# once (one revision's make calling the other's) do not take each other's file.
HASH_DIR := $(BUILD)/hash
$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))

# $(call settings,TEXT): body of a rule whose file holds the settings of a stage
define settings
	@mkdir -p $(@D)
	@echo '$(strip $(1))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,LOGDIR,STAGE): wall time and peak memory of a stage
timed = mkdir -p $(1) && $(TIMER) -f "$(2): %e s, %M KB" -o $(1)/$(2).time

# $(call first_revision_netlist,LEVEL): in the second revision, a level's
# netlist is the first revision's, which make brings up to date there first
define first_revision_netlist
$(BUILD)/$(1)/1_synth/$(1).v: $(FIRST_BUILD)/$(1)/1_synth/$(1).v
	@rm -rf $(BUILD)/$(1)/1_synth && mkdir -p $(BUILD)/$(1)
	cp -r $$(<D) $(BUILD)/$(1)/1_synth
$(FIRST_BUILD)/$(1)/1_synth/$(1).v: FORCE
	$$(MAKE) --no-print-directory REVISION=1 $$@
endef

# common layout scripts
FLOW_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/balance.tcl

# levels
include flow/bank/bank.mk

.PHONY: tool-versions
tool-versions:
	@$(call tool_versions)

# every landing: the sign-off groups that need no layout at each level, the
# testbench's runs with its checkers in the design, the bank through global
# placement with its checks and proof, and the early sign-off of each level
CI_SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants
CI_LEVELS := $(basename $(filter-out %.limits.toml %.bumps.toml %.common.toml,$(notdir $(wildcard signoff/*.toml))))
.PHONY: ci ci-signoff
ci-signoff:
	@for level in $(CI_LEVELS); do \
	  echo "signoff $$level: $(CI_SIGNOFF_GROUPS)"; \
	  signoff run signoff/$$level.toml --only $(CI_SIGNOFF_GROUPS) || exit 1; \
	done
ci: ci-signoff bench-checks ci-bank bank-early ci-top-early

# the top is synthesized with the bank as a black box, since the bank's views
# come from its routed layout, which continuous integration does not build
.PHONY: ci-top-early
ci-top-early:
	$(MAKE) top-early TOP_BANK_LIB=none

-include flow/top/top.mk
-include scripts/signoff/signoff.mk
-include tests/mutants/mutants.mk
-include tests/bench/bench.mk
-include flow/handoff/handoff.mk
