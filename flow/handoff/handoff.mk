# hand-off views of both levels, from the final databases as the build holds them

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_BANK := $(HANDOFF_DIR)/tcc_bank
HANDOFF_TOP := $(HANDOFF_DIR)/tcc_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_BANK_SIGNOFF ?= $(or $(SO_BANK_RUN),$(BUILD)/so/tcc_bank-signoff)
HANDOFF_TOP_SIGNOFF ?= $(or $(SO_TOP_RUN),$(BUILD)/so/tcc_top-signoff)
HANDOFF_TOLERANCE ?= 5
HANDOFF_BANK_GROUPS := steering:stb_* config:cfg_* walk:walk_* export:bex_* scan:scan_*,test_mode
HANDOFF_TOP_GROUPS := update:upd_* time:tod_ns* export:exp_* \
  apb:apb_psel,apb_penable,apb_pwrite,apb_paddr*,apb_pwdata*,apb_prdata*,apb_pready,apb_pslverr scan:scan_*,test_mode

# A final file of the layout flows is taken as it stands and built only when it is missing, so a
# hand-off never starts a layout run of its own. $(call handoff_take,FILE,TARGET,REVISION)
define handoff_take
	@mkdir -p $(@D)
	@test -s $(1) || $(MAKE) --no-print-directory REVISION=$(or $(3),$(REVISION)) $(or $(2),$(1))
	@if ! cmp -s $(1) $@; then cp $(1) $@ && echo "handoff: took $(1)"; fi
endef

# final files of each level
$(HANDOFF_BANK)/tcc_bank.gds: FORCE
	$(call handoff_take,$(BANK_DIR)/final.gds)
$(HANDOFF_BANK)/tcc_bank.v: FORCE
	$(call handoff_take,$(BANK_DIR)/final.v)
$(HANDOFF_BANK)/tcc_bank.lef: FORCE
	$(call handoff_take,$(BANK_DIR)/tcc_bank.lef)
$(HANDOFF_BANK)/tcc_bank_%.lib: FORCE
	$(call handoff_take,$(BANK_DIR)/tcc_bank_$*.lib)
$(HANDOFF_TOP)/tcc_top.gds: FORCE
	$(call handoff_take,$(TOP_DIR)/final.gds,$(TOP_DIR)/final.def)
$(HANDOFF_TOP)/tcc_top.v: FORCE
	$(call handoff_take,$(TOP_DIR)/final.v,$(TOP_DIR)/final.def)

# Each corner's SPEF is the one that the level's sign-off run extracted and timed, so that the
# views and the SDC give sign-off's port timing; the flow's own extraction put it up to 12 ps off.
# A hand-off follows sign-off, so it stops where that run is missing or read another layout. The
# kit has one set of extraction rules, so the three corners' files are alike.
handoff_parasitics = $(PYTHON) $(HANDOFF_SCRIPTS)/parasitics.py --run $(1) --level $(2) --corner $* --layout $< --out $@
$(HANDOFF_BANK)/tcc_bank_%.spef: $(HANDOFF_WORK)/rev$(REVISION)/tcc_bank/final.def FORCE
	$(call handoff_parasitics,$(HANDOFF_BANK_SIGNOFF),tcc_bank)
$(HANDOFF_TOP)/tcc_top_%.spef: $(HANDOFF_WORK)/rev$(REVISION)/tcc_top/final.def FORCE
	$(call handoff_parasitics,$(HANDOFF_TOP_SIGNOFF),tcc_top)

# the database and the bank views that the top was closed with, for the sessions below
$(HANDOFF_WORK)/tcc_top/final.odb: FORCE
	$(call handoff_take,$(TOP_DIR)/final.odb,$(TOP_DIR)/final.def)
$(HANDOFF_WORK)/tcc_top/tcc_bank.lef: FORCE
	$(call handoff_take,$(TOP_DIR)/views/tcc_bank.lef,$(TOP_DIR)/final.def)
$(HANDOFF_WORK)/tcc_top/tcc_bank_%.lib: FORCE
	$(call handoff_take,$(TOP_DIR)/views/tcc_bank_$*.lib,$(TOP_DIR)/final.def)

# the top's timing views, one session a corner, as the bank's are written
$(HANDOFF_TOP)/tcc_top_%.lib: $(HANDOFF_TOP)/tcc_top_%.spef $(HANDOFF_WORK)/tcc_top/final.odb $(HANDOFF_WORK)/tcc_top/tcc_bank.lef \
    $(HANDOFF_WORK)/tcc_top/tcc_bank_%.lib $(call hashes,$(HANDOFF_SCRIPTS)/views.tcl $(FLOW_COMMON) $(TOP_SDC))
	@mkdir -p $(HANDOFF_LOGS)
	env FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(HANDOFF_WORK) FLOW_CORNER=$* \
	  FLOW_DESIGN=tcc_top FLOW_MACROS="$(TOP_MACROS)" FLOW_SDC=$(TOP_SDC) HANDOFF_OUT=$(HANDOFF_TOP) \
	  HANDOFF_ODB=$(HANDOFF_WORK)/tcc_top/final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/tcc_top_$*.spef \
	  HANDOFF_BANK_LEF=$(HANDOFF_WORK)/tcc_top/tcc_bank.lef HANDOFF_BANK_LIB=$(HANDOFF_WORK)/tcc_top/tcc_bank_$*.lib \
	  $(call run_layout,$(HANDOFF_SCRIPTS)/views.tcl,$(HANDOFF_LOGS)/views_tcc_top_$*.log) \
	  || { tail -5 $(HANDOFF_LOGS)/views_tcc_top_$*.log; exit 1; }

# The SDC of each mode and corner, written by sign-off's timer from the constraints as it reads
# them, so that the reference registers are the ones it chose. The router's own timer picks
# another register and pairs an output delay with the reference's early arrival.
handoff_sdc = mkdir -p $(HANDOFF_LOGS) && env FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) \
  FLOW_BUILD=$(HANDOFF_WORK) HANDOFF_WORK=$(HANDOFF_WORK) FLOW_CORNER=$(3) HANDOFF_MODE=$(2) FLOW_DESIGN=$(1) \
  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_DEF=$(HANDOFF_WORK)/rev$(REVISION)/$(1)/final.def \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(4) \
  $(OPENROAD) -no_splash -exit $(HANDOFF_SCRIPTS)/sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1 \
  || { tail -5 $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log; exit 1; }
handoff_bank_sdc = FLOW_MACROS="$(BANK_MACROS)" FLOW_SDC=$(BANK_SDC) HANDOFF_GROUPS="$(HANDOFF_BANK_GROUPS)"
handoff_top_sdc = FLOW_MACROS="$(TOP_MACROS)" FLOW_SDC=$(TOP_SDC) HANDOFF_GROUPS="$(HANDOFF_TOP_GROUPS)" \
  HANDOFF_BANK_LEF=$(HANDOFF_WORK)/tcc_top/tcc_bank.lef HANDOFF_BANK_LIB=$(HANDOFF_WORK)/tcc_top/tcc_bank_$(1).lib
handoff_sdc_inputs = $(call hashes,$(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/ports.tcl $(FLOW_COMMON) $(1))

$(HANDOFF_BANK)/tcc_bank_func_%.sdc: $(HANDOFF_BANK)/tcc_bank_%.spef $(HANDOFF_WORK)/rev$(REVISION)/tcc_bank/final.def \
    $(call handoff_sdc_inputs,$(BANK_SDC))
	$(call handoff_sdc,tcc_bank,func,$*,$(handoff_bank_sdc))
$(HANDOFF_BANK)/tcc_bank_shift_%.sdc: $(HANDOFF_BANK)/tcc_bank_%.spef $(HANDOFF_WORK)/rev$(REVISION)/tcc_bank/final.def \
    $(call handoff_sdc_inputs,$(BANK_SDC))
	$(call handoff_sdc,tcc_bank,shift,$*,$(handoff_bank_sdc))
$(HANDOFF_TOP)/tcc_top_func_%.sdc: $(HANDOFF_TOP)/tcc_top_%.spef $(HANDOFF_WORK)/rev$(REVISION)/tcc_top/final.def \
    $(HANDOFF_WORK)/tcc_top/tcc_bank.lef $(HANDOFF_WORK)/tcc_top/tcc_bank_%.lib $(call handoff_sdc_inputs,$(TOP_SDC))
	$(call handoff_sdc,tcc_top,func,$*,$(call handoff_top_sdc,$*))
$(HANDOFF_TOP)/tcc_top_shift_%.sdc: $(HANDOFF_TOP)/tcc_top_%.spef $(HANDOFF_WORK)/rev$(REVISION)/tcc_top/final.def \
    $(HANDOFF_WORK)/tcc_top/tcc_bank.lef $(HANDOFF_WORK)/tcc_top/tcc_bank_%.lib $(call handoff_sdc_inputs,$(TOP_SDC))
	$(call handoff_sdc,tcc_top,shift,$*,$(call handoff_top_sdc,$*))

# the top's abstract, written as the bank's is
$(HANDOFF_TOP)/tcc_top.lef: $(HANDOFF_WORK)/tcc_top/final.odb $(HANDOFF_WORK)/tcc_top/tcc_bank.lef \
    $(call hashes,$(HANDOFF_SCRIPTS)/abstract.tcl flow/common/setup.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	env FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(HANDOFF_WORK) FLOW_DESIGN=tcc_top \
	  FLOW_MACROS="$(TOP_MACROS)" HANDOFF_ODB=$(HANDOFF_WORK)/tcc_top/final.odb HANDOFF_BANK_LEF=$(HANDOFF_WORK)/tcc_top/tcc_bank.lef \
	  HANDOFF_OUT=$(HANDOFF_TOP) $(call run_layout,$(HANDOFF_SCRIPTS)/abstract.tcl,$(HANDOFF_LOGS)/abstract_tcc_top.log) \
	  || { tail -5 $(HANDOFF_LOGS)/abstract_tcc_top.log; exit 1; }

# Pin tables of both levels from both revisions' final layouts, with the pin comparison's summary.
$(HANDOFF_WORK)/rev1/%/final.def: FORCE
	$(call handoff_take,$(FIRST_BUILD)/$*/final.def,,1)
$(HANDOFF_WORK)/rev2/%/final.def: FORCE
	$(call handoff_take,$(FIRST_BUILD)/rev2/$*/final.def,,2)
handoff_revision_def = $(HANDOFF_WORK)/rev$(REVISION)/$(1)/final.def
$(HANDOFF_DIR)/%/pins.txt $(HANDOFF_DIR)/%/pins_compared.txt &: $(HANDOFF_WORK)/rev1/%/final.def $(HANDOFF_WORK)/rev2/%/final.def \
    $(call hashes,$(HANDOFF_SCRIPTS)/pins.py scripts/compare_pins.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/compare_pins.py $(HANDOFF_WORK)/rev1/$*/final.def $(HANDOFF_WORK)/rev2/$*/final.def > $(@D)/pins_compared.txt \
	  || { cat $(@D)/pins_compared.txt; rm -f $(@D)/pins_compared.txt; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/pins.py $(call handoff_revision_def,$*) --title "$*, revision $(REVISION)" \
	  --first $(HANDOFF_WORK)/rev1/$*/final.def --second $(HANDOFF_WORK)/rev2/$*/final.def --out $(@D)/pins.txt

HANDOFF_BANK_VIEWS := $(addprefix $(HANDOFF_BANK)/tcc_bank,.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_TOP_VIEWS := $(subst $(HANDOFF_BANK)/tcc_bank,$(HANDOFF_TOP)/tcc_top,$(HANDOFF_BANK_VIEWS))
HANDOFF_PINS := $(foreach level,tcc_bank tcc_top,$(HANDOFF_DIR)/$(level)/pins.txt $(HANDOFF_DIR)/$(level)/pins_compared.txt)

# Every view present and not empty, each Liberty view's ports those of its LEF, and the bank's
# views those that the top was closed with.
handoff_check = $(PYTHON) $(HANDOFF_SCRIPTS)/views.py --cell $(1) --lef $(2) --liberty $(3) --files $(4)
$(HANDOFF_DIR)/views.passed: $(HANDOFF_BANK_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_PINS) $(HANDOFF_WORK)/tcc_top/tcc_bank.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/tcc_top/tcc_bank_$(corner).lib) $(call hashes,$(HANDOFF_SCRIPTS)/views.py)
	$(call handoff_check,tcc_bank,$(HANDOFF_BANK)/tcc_bank.lef,$(filter %.lib,$(HANDOFF_BANK_VIEWS)),$(filter-out %.lef %.lib,$(HANDOFF_BANK_VIEWS)) $(filter $(HANDOFF_BANK)/%,$(HANDOFF_PINS)))
	$(call handoff_check,tcc_top,$(HANDOFF_TOP)/tcc_top.lef,$(filter %.lib,$(HANDOFF_TOP_VIEWS)),$(filter-out %.lef %.lib,$(HANDOFF_TOP_VIEWS)) $(filter $(HANDOFF_TOP)/%,$(HANDOFF_PINS)))
	@for view in tcc_bank.lef $(foreach corner,$(HANDOFF_CORNERS),tcc_bank_$(corner).lib); do \
	  cmp -s $(HANDOFF_BANK)/$$view $(HANDOFF_WORK)/tcc_top/$$view || { echo "views: FAIL the bank's $$view is not the one the top was closed with"; exit 1; }; \
	done
	@touch $@

.PHONY: handoff handoff-views-broken handoff-readback
handoff: $(HANDOFF_DIR)/views.passed
	@echo "handoff: revision $(REVISION) in $(HANDOFF_DIR)"

# The check must be seen to fail: a LEF and Liberty pair whose buses and directions disagree, and an empty SPEF.
handoff-views-broken:
	@mkdir -p $(HANDOFF_WORK)
	@if $(call handoff_check,tcc_case,tests/cases/handoff/tcc_case.lef,tests/cases/handoff/tcc_case_SS.lib,tests/cases/handoff/tcc_case_SS.spef) \
	    > $(HANDOFF_WORK)/views_broken.log 2>&1; then cat $(HANDOFF_WORK)/views_broken.log; echo "views: passed a broken view"; exit 1; fi
	@grep 'views: FAIL' $(HANDOFF_WORK)/views_broken.log
	@echo "views: failed on the broken views, as it must"

# Read-back: a parent that holds only the top, timed on the top's abstract, its view and its
# hand-off SDC at the slow and the fast corner, against the top's sign-off run of this layout.
HANDOFF_READBACK := $(HANDOFF_DIR)/readback
HANDOFF_READBACK_CORNERS := SS FF
$(HANDOFF_READBACK)/tcc_parent.v: $(HANDOFF_TOP)/tcc_top.lef $(call hashes,$(HANDOFF_SCRIPTS)/parent.py $(HANDOFF_SCRIPTS)/views.py)
	@mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/parent.py $< tcc_top --module tcc_parent --out $@
$(HANDOFF_READBACK)/ports_%.txt: $(HANDOFF_READBACK)/tcc_parent.v $(HANDOFF_TOP)/tcc_top_%.lib $(HANDOFF_TOP)/tcc_top_func_%.sdc \
    $(call hashes,$(HANDOFF_SCRIPTS)/readback.tcl $(HANDOFF_SCRIPTS)/ports.tcl)
	env FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(HANDOFF_READBACK) FLOW_DESIGN=tcc_parent \
	  READBACK_PARENT=tcc_parent READBACK_NETLIST=$< READBACK_LEF=$(HANDOFF_TOP)/tcc_top.lef READBACK_LIB=$(HANDOFF_TOP)/tcc_top_$*.lib \
	  READBACK_CELL_LIBS="$(filter %INVBUF_LVT_$*_nldm_220122.lib.gz,$(call asap7_libs,$*))" READBACK_SDC=$(HANDOFF_TOP)/tcc_top_func_$*.sdc \
	  READBACK_REPORT=$@ HANDOFF_GROUPS="$(HANDOFF_TOP_GROUPS)" \
	  $(call run_layout,$(HANDOFF_SCRIPTS)/readback.tcl,$(HANDOFF_READBACK)/readback_$*.log) \
	  || { tail -5 $(HANDOFF_READBACK)/readback_$*.log; exit 1; }
handoff-readback: $(foreach corner,$(HANDOFF_READBACK_CORNERS),$(HANDOFF_READBACK)/ports_$(corner).txt) $(HANDOFF_WORK)/rev$(REVISION)/tcc_top/final.def \
    $(call hashes,$(HANDOFF_SCRIPTS)/readback.py)
	$(PYTHON) $(HANDOFF_SCRIPTS)/readback.py --groups "$(HANDOFF_TOP_GROUPS)" --corners $(HANDOFF_READBACK_CORNERS) \
	  --readback $(HANDOFF_READBACK)/ports_CORNER.txt --flat $(HANDOFF_WORK)/tcc_top_func_CORNER_ports.txt \
	  --signoff $(HANDOFF_TOP_SIGNOFF)/timing/func/CORNER/sta.tsv --signoff-report $(HANDOFF_TOP_SIGNOFF)/report.json \
	  --layout $(HANDOFF_WORK)/rev$(REVISION)/tcc_top/final.def \
	  --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_READBACK)/comparison.rst
