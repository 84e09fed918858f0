# tcc_bank, the bank partition

BANK_DIR := $(BUILD)/tcc_bank
BANK_LOGS := $(BANK_DIR)/logs
DEPTH ?= 10
BANK_RTL := rtl/tcc_pkg.sv rtl/tcc_bank.sv rtl/tcc_bank_inq.sv rtl/tcc_bank_walkq.sv rtl/tcc_bank_expq.sv \
  rtl/tcc_preagg.sv rtl/tcc_rmw.sv rtl/tcc_sram_256x128.sv rtl/tcc_sram_256x64.sv rtl/tcc_clock_gate.sv rtl/tcc_sync.sv
BANK_SDC := constraints/tcc_bank.sdc
BANK_MACROS := fakeram_256x128 fakeram_256x64
BANK_SCAN_CHAINS ?= 8
BANK_UTILIZATION ?= 0.53
BANK_CELL_AREA ?= 4777
# The second revision's own cell area at detailed placement falls short of the
# first revision's, because shorter rows hold fewer taps and shorter wires take
# fewer repair buffers. Over the strips of 25 to 29 rows and the placement
# settings tried, the shortfall was 0.1% to 1.02% (run second_revision_strip),
# so the strip is sized for 1.1% less.
BANK_STRIP_MARGIN ?= 0.011
# the same headroom over the utilization in both revisions (0.62 at 53%, 0.66 at 56%)
BANK_PLACE_DENSITY ?= $(if $(filter 2,$(REVISION)),0.66,0.62)
# The write registers feed both ways' macros, so their nets pass under the tag
# column: its foot stands at the top of the planned 20 to 30 um.
BANK_TAG_FOOT ?= 28
# soft blockages at the channels' mouths beside the tag column, and placement
# that swells cells where routes crowd. The second revision's channels hold
# more cells: with 10 um mouths its 29-row strip left 8 gcell edges over
# capacity and 5,688 router violations in the west channel beside the tag
# column's foot and top, and with 20 um mouths none (run second_revision_strip).
BANK_MOUTH_LENGTH ?= $(if $(filter 2,$(REVISION)),20,10)
BANK_PLACE_OPTIONS ?= -routability_driven -routability_target_rc_metric 0.8 -routability_max_inflation_ratio 4
BANK_EQUIV_SECONDS ?= 600

BANK_SYNTH := $(BANK_DIR)/1_synth/tcc_bank.v
# BANK_FROM_SECOND=1 gives both revisions one bank netlist. The second revision's bank is laid out
# in its shorter core (synthesized, placed, stitched, repaired and routed there), and the first
# revision's bank is that final layout with the north strip added (flow/bank/add_strip.py and
# add_strip.tcl): the same cells in the same places, the same wires, the north pins' nets routed
# again to the pins one strip higher, taps and fill in the strip's rows. Its own placement (stages 2
# to 5) is still made, since the second revision sizes its strip from it. It is off, and the first
# revision's bank is laid out on its own, as in release 1.1: so made, the first revision's bank
# routed clean and passed every sign-off check but the record, the second revision's frozen table
# passed with the netlist, clock tree and placement kept, and the first revision's top met its
# timing and the flat boundary skew with TOP_SPLIT_GATES and TOP_BOUNDARY_EARLIER, but the second
# revision's top, built again on the new bank views, left 1,726 router markers in the channel under
# the fourth bank (run shared_bank).
BANK_FROM_SECOND ?= 0
bank_from_second := $(and $(filter 1,$(REVISION)),$(filter 1,$(BANK_FROM_SECOND)))
SECOND_BUILD := $(FIRST_BUILD)/rev2
# BANK_FIRST_LOGIC=1 lays the second revision out from the first revision's final logic (1_first:
# its netlist less buffers, taps and inverter pairs, with its scan chains), starting from its places
# (BANK_FIRST_START: incremental, loose or none), or with every place derived from its final layout
# (derive), and repair keeps that logic. It is off: such banks left 5,878 to 13,143 router markers
# (run first_logic), and derived ones 16,308 to 86,819 (run second_revision_derived_netlist), so the
# second revision's bank is synthesized, placed and stitched anew.
BANK_FIRST_LOGIC ?= 0
BANK_FIRST_START ?= incremental
bank_first_logic := $(and $(filter 2,$(REVISION)),$(filter 1,$(BANK_FIRST_LOGIC)))
BANK_NETLIST := $(if $(bank_first_logic),$(BANK_DIR)/1_first/tcc_bank.v,$(BANK_SYNTH))
# BANK_FIRST_START=press keeps every buffer but the clock tree's, and every place below the north part
# BANK_FIRST_START=derive keeps every cell, the clock tree included, and derives every place from the
# first revision's final layout (flow/bank/derive.py): no placer and no tree builder run
bank_first_derive := $(and $(bank_first_logic),$(filter derive,$(BANK_FIRST_START)))
# how far below the macros' top (um) the derived bank places its cells anew, between the macros
BANK_DERIVE_DEPTH ?= 60
bank_first_buffers := $(and $(bank_first_logic),$(filter press derive,$(BANK_FIRST_START)))
BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
BANK_LAYOUT_ENV = FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=tcc_bank FLOW_BUILD=$(BANK_DIR) \
  FLOW_THREADS=$(THREADS) FLOW_MACROS="$(BANK_MACROS)" FLOW_NETLIST=$(BANK_NETLIST) FLOW_SDC=$(BANK_SDC) \
  BANK_UTILIZATION=$(BANK_UTILIZATION) BANK_CELL_AREA=$(BANK_CELL_AREA) BANK_TAG_FOOT=$(BANK_TAG_FOOT) \
  BANK_MOUTH_LENGTH=$(BANK_MOUTH_LENGTH) BANK_PLACE_OPTIONS="$(BANK_PLACE_OPTIONS)" \
  BANK_PLACE_DENSITY=$(BANK_PLACE_DENSITY) BANK_SCAN_CHAINS=$(BANK_SCAN_CHAINS) FLOW_REVISION=$(REVISION) \
  BANK_STRIP_MARGIN=$(BANK_STRIP_MARGIN) FLOW_FIRST_FLOORPLAN=$(FIRST_BUILD)/tcc_bank/2_floorplan.def \
  FLOW_FIRST_PLACEMENT=$(FIRST_BUILD)/tcc_bank/5_3_place.def BANK_KEEP_LOGIC=$(if $(bank_first_logic),1,0) \
  BANK_FIRST_BUFFERS=$(if $(bank_first_buffers),1,0) BANK_FIRST_TREE=$(if $(bank_first_derive),1,0) \
  FLOW_FIRST_STITCH=$(FIRST_BUILD)/tcc_bank/5_2_scan_stitch.def

$(BANK_DIR)/settings/synth.txt: FORCE
	$(call settings,DEPTH=$(DEPTH) VTS=$(ASAP7_VTS) DONT_USE=$(DONT_USE) THREADS=$(THREADS))
$(BANK_DIR)/settings/floorplan.txt: FORCE
	$(call settings,REVISION=$(REVISION) UTILIZATION=$(BANK_UTILIZATION) CELL_AREA=$(BANK_CELL_AREA) TAG_FOOT=$(BANK_TAG_FOOT) MOUTH=$(BANK_MOUTH_LENGTH) STRIP_MARGIN=$(BANK_STRIP_MARGIN))
$(BANK_DIR)/settings/place.txt: FORCE
	$(call settings,DENSITY=$(BANK_PLACE_DENSITY) CHAINS=$(BANK_SCAN_CHAINS) OPTIONS=$(BANK_PLACE_OPTIONS)$(if $(bank_first_logic), FIRST_LOGIC START=$(BANK_FIRST_START))$(if $(bank_first_derive), DEPTH=$(BANK_DERIVE_DEPTH)))

# 1 synthesis, in the second revision the first revision's netlist
ifeq ($(REVISION),2)
$(eval $(call first_revision_netlist,tcc_bank))
# the strip is sized from the first revision's placement and the pins come from its floorplan, both
# brought up to date there first; with BANK_FIRST_LOGIC=1 the logic, scan chains and places come
# from the first revision's own final layout (BANK_FROM_SECOND=0 there)
bank_first_files := $(FIRST_BUILD)/tcc_bank/5_3_place.def $(FIRST_BUILD)/tcc_bank/2_floorplan.def \
  $(if $(bank_first_logic),$(FIRST_BUILD)/tcc_bank/final.def $(FIRST_BUILD)/tcc_bank/final.v $(FIRST_BUILD)/tcc_bank/5_2_scan_stitch.def)
$(bank_first_files) &: FORCE
	$(MAKE) --no-print-directory REVISION=1 $(FIRST_BUILD)/tcc_bank/5_3_place.def $(if $(bank_first_logic),BANK_FROM_SECOND=0 $(FIRST_BUILD)/tcc_bank/final.def)
# the first revision's final netlist less its buffers, taps and inverter pairs
$(BANK_DIR)/1_first/tcc_bank.v: $(call hashes,$(FIRST_BUILD)/tcc_bank/final.v $(FIRST_BUILD)/tcc_bank/final.def flow/bank/first_logic.py) \
    $(BANK_DIR)/settings/place.txt
	@mkdir -p $(@D) $(BANK_LOGS)
	$(PYTHON) flow/bank/first_logic.py $(FIRST_BUILD)/tcc_bank/final.v $@ $(if $(bank_first_derive),--keep-all,$(if $(bank_first_buffers),--keep-buffers $(FIRST_BUILD)/tcc_bank/final.def)) > $(BANK_LOGS)/1_first.log 2>&1 || { cat $(BANK_LOGS)/1_first.log; exit 1; }
	@cat $(BANK_LOGS)/1_first.log
else
$(BANK_SYNTH): $(call hashes,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl) $(BANK_DIR)/settings/synth.txt
	@rm -rf $(BANK_DIR)/1_synth
	$(call timed,$(BANK_LOGS),1_synth) env SYNTH_TOP=tcc_bank SYNTH_OUT=$(BANK_DIR)/1_synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS="$(call asap7_libs,SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(BANK_MACROS))" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(BANK_RTL)" SYNTH_PARAMS="DEPTH=$(DEPTH)" \
	  SYNTH_SDC=$(BANK_SDC) SIGNOFF_MODE=func $(call run_synthesis,$(BANK_LOGS)/1_synth.log)
	@grep -E '^(cells|registers|area)' $(BANK_DIR)/1_synth/results.txt
endif
$(BANK_DIR)/synth.v: $(BANK_SYNTH)
	cp $< $@

# 2 floorplan, 3 power grid, 4 scan swap, 5 placement
bank_stage_inputs = $(call hashes,$(BANK_SDC) $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/bank/$(1).tcl $(2))

$(BANK_DIR)/2_floorplan.def $(BANK_DIR)/floorplan.settings &: $(call bank_stage_inputs,floorplan,$(BANK_NETLIST)) $(BANK_DIR)/settings/floorplan.txt \
    $(if $(filter 2,$(REVISION)),$(call hashes,$(FIRST_BUILD)/tcc_bank/5_3_place.def $(FIRST_BUILD)/tcc_bank/2_floorplan.def))
	$(call timed,$(BANK_LOGS),2_floorplan) env $(BANK_LAYOUT_ENV) $(call run_layout,flow/bank/floorplan.tcl,$(BANK_LOGS)/2_floorplan.log)
$(BANK_DIR)/3_pdn.def: $(call bank_stage_inputs,pdn,$(BANK_DIR)/2_floorplan.def)
	$(call timed,$(BANK_LOGS),3_pdn) env $(BANK_LAYOUT_ENV) $(call run_layout,flow/bank/pdn.tcl,$(BANK_LOGS)/3_pdn.log)
# With BANK_FIRST_LOGIC=1 the netlist holds the first revision's chains, and its cells start from
# their places in the first revision's final layout (FLOW_FIRST_FINAL), the north part pressed into
# the shorter core.
bank_first_final = $(if $(bank_first_logic),$(FIRST_BUILD)/tcc_bank/final.def)
$(BANK_DIR)/4_scan_swap.def: $(call bank_stage_inputs,scan_swap,$(BANK_DIR)/3_pdn.def)
	$(call timed,$(BANK_LOGS),4_scan_swap) env $(BANK_LAYOUT_ENV) $(call run_layout,flow/bank/scan_swap.tcl,$(BANK_LOGS)/4_scan_swap.log)
bank_place_script = $(if $(bank_first_derive),derive_place,global_place)
$(BANK_DIR)/5_1_global_place.def: $(call bank_stage_inputs,$(bank_place_script),$(BANK_DIR)/4_scan_swap.def $(bank_first_final) $(if $(bank_first_derive),flow/bank/derive.py)) \
    $(BANK_DIR)/settings/place.txt
	$(if $(bank_first_derive),$(PYTHON) flow/bank/derive.py $(bank_first_final) $(BANK_DIR)/4_scan_swap.def $(BANK_DIR)/5_0_derive.txt $(BANK_DERIVE_DEPTH) $(BANK_LEFS) \
	  > $(BANK_LOGS)/5_0_derive.log 2>&1 || { cat $(BANK_LOGS)/5_0_derive.log; exit 1; }; cat $(BANK_LOGS)/5_0_derive.log)
	$(call timed,$(BANK_LOGS),5_1_global_place) env $(BANK_LAYOUT_ENV) FLOW_FIRST_FINAL=$(or $(bank_first_final),none) BANK_FIRST_START=$(BANK_FIRST_START) \
	  FLOW_FIRST_PLACES=$(if $(bank_first_derive),$(BANK_DIR)/5_0_derive.txt,none) \
	  $(call run_layout,flow/bank/$(bank_place_script).tcl,$(BANK_LOGS)/5_1_global_place.log)
$(BANK_DIR)/5_2_scan_stitch.def: $(call bank_stage_inputs,scan_stitch,$(BANK_DIR)/5_1_global_place.def $(if $(bank_first_logic),$(FIRST_BUILD)/tcc_bank/5_2_scan_stitch.def))
	$(call timed,$(BANK_LOGS),5_2_scan_stitch) env $(BANK_LAYOUT_ENV) \
	  $(call run_layout,flow/bank/scan_stitch.tcl,$(BANK_LOGS)/5_2_scan_stitch.log)
$(BANK_DIR)/5_3_place.def: $(call bank_stage_inputs,detail_place,$(BANK_DIR)/5_2_scan_stitch.def)
	$(call timed,$(BANK_LOGS),5_3_place) env $(BANK_LAYOUT_ENV) $(call run_layout,flow/bank/detail_place.tcl,$(BANK_LOGS)/5_3_place.log)

# 7 clock tree and repair, 8 global route and repair, 9 detailed route,
# 10 fill and extraction, 11 ECO on the routed bank; repair looks at the slow
# and the fast corner together
BANK_CLOCK_LAYERS ?= M4-M5
BANK_ALLOW_OVERFLOW ?= 0
# the hold repair at global routing may add buffers up to this share of the cells; a derived bank
# brings the first revision's hold buffers, which the placement's repair takes out with an ideal clock
BANK_HOLD_BUFFER_PERCENT ?= $(if $(bank_first_derive),20,10)
BANK_ROUTE_ENV = $(BANK_LAYOUT_ENV) FLOW_CORNERS="SS FF" FLOW_CLOCK_LAYERS=$(BANK_CLOCK_LAYERS) \
  BANK_ALLOW_OVERFLOW=$(BANK_ALLOW_OVERFLOW) BANK_HOLD_BUFFER_PERCENT=$(BANK_HOLD_BUFFER_PERCENT)
$(BANK_DIR)/settings/route.txt: FORCE
	$(call settings,CLOCK_LAYERS=$(BANK_CLOCK_LAYERS)$(if $(filter-out 10,$(BANK_HOLD_BUFFER_PERCENT)), HOLD_BUFFERS=$(BANK_HOLD_BUFFER_PERCENT))$(if $(bank_from_second), FROM_SECOND))
$(BANK_DIR)/7_cts.def: $(call bank_stage_inputs,cts,$(BANK_DIR)/5_3_place.def) $(BANK_DIR)/settings/route.txt
	$(call timed,$(BANK_LOGS),7_cts) env $(BANK_ROUTE_ENV) $(call run_layout,flow/bank/cts.tcl,$(BANK_LOGS)/7_cts.log)
	@grep '^cts:' $(BANK_LOGS)/7_cts.log | tail -4
$(BANK_DIR)/8_global_route.def: $(call bank_stage_inputs,global_route,$(BANK_DIR)/7_cts.def $(LAYOUT_HOOKS)) $(BANK_DIR)/settings/route.txt
	$(call timed,$(BANK_LOGS),8_global_route) env $(BANK_ROUTE_ENV) $(call run_layout,flow/bank/global_route.tcl,$(BANK_LOGS)/8_global_route.log)
	@cat $(BANK_DIR)/8_global_route/summary.txt
ifeq ($(bank_from_second),1)
# the first revision's routed bank: the second revision's final layout, brought up to date there
# first, in the first revision's outline, rows, pins and supply grid
$(SECOND_BUILD)/tcc_bank/final.def $(SECOND_BUILD)/tcc_bank/logs/5_2_scan_stitch.log &: FORCE
	$(MAKE) --no-print-directory REVISION=2 $(SECOND_BUILD)/tcc_bank/final.def
$(BANK_DIR)/9_detail_route.def: $(call bank_stage_inputs,add_strip,$(SECOND_BUILD)/tcc_bank/final.def $(BANK_DIR)/3_pdn.def flow/bank/add_strip.py) \
    $(BANK_DIR)/settings/route.txt
	@mkdir -p $(BANK_LOGS)
	$(PYTHON) flow/bank/add_strip.py $(SECOND_BUILD)/tcc_bank/final.def $(BANK_DIR)/3_pdn.def $(BANK_DIR)/9_0_add_strip.def \
	  > $(BANK_LOGS)/9_0_add_strip.log 2>&1 || { cat $(BANK_LOGS)/9_0_add_strip.log; exit 1; }
	@cat $(BANK_LOGS)/9_0_add_strip.log
	$(call timed,$(BANK_LOGS),9_detail_route) env $(BANK_ROUTE_ENV) BANK_STRIP_DEF=$(BANK_DIR)/9_0_add_strip.def \
	  $(call run_layout,flow/bank/add_strip.tcl,$(BANK_LOGS)/9_detail_route.log)
	@grep '^add_strip:' $(BANK_LOGS)/9_detail_route.log
# the scan-shift script traces the chains that the second revision stitched
SO_BANK_STITCH_LOG ?= $(SECOND_BUILD)/tcc_bank/logs/5_2_scan_stitch.log
# The strip script must be seen to fail: a copy of the second revision's final layout whose first
# north pin stands 0.144 um east of the first revision's.
bank-add-strip-broken: $(SECOND_BUILD)/tcc_bank/final.def $(BANK_DIR)/3_pdn.def
	awk '/^ *- stb_bucket\[0\] \+ NET/ { pin = 1 } pin && /(PLACED|FIXED) \(/ { $$4 = $$4 + 144; pin = 0 } { print }' $< > $(BANK_DIR)/strip_broken_second.def
	@if cmp -s $< $(BANK_DIR)/strip_broken_second.def; then echo "broken copy not made"; exit 1; fi
	@if $(PYTHON) flow/bank/add_strip.py $(BANK_DIR)/strip_broken_second.def $(BANK_DIR)/3_pdn.def $(BANK_DIR)/strip_broken.def \
	  > $(BANK_LOGS)/add_strip_broken.log 2>&1; then cat $(BANK_LOGS)/add_strip_broken.log; echo "add_strip passed a moved pin"; exit 1; fi
	@cat $(BANK_LOGS)/add_strip_broken.log
	@grep -q 'stb_bucket\[0\] stands at another x' $(BANK_LOGS)/add_strip_broken.log || { echo "add_strip failed for another reason"; exit 1; }
	@echo "add_strip failed on the moved pin, as it must"
else
$(BANK_DIR)/9_detail_route.def: $(call bank_stage_inputs,detail_route,$(BANK_DIR)/8_global_route.def) $(BANK_DIR)/settings/route.txt
	$(call timed,$(BANK_LOGS),9_detail_route) env $(BANK_ROUTE_ENV) $(call run_layout,flow/bank/detail_route.tcl,$(BANK_LOGS)/9_detail_route.log)
	@grep '^detail_route:' $(BANK_LOGS)/9_detail_route.log
endif
$(BANK_DIR)/10_fill.def: $(call bank_stage_inputs,fill,$(BANK_DIR)/9_detail_route.def) $(BANK_DIR)/settings/route.txt
	$(call timed,$(BANK_LOGS),10_fill) env $(BANK_ROUTE_ENV) $(call run_layout,flow/bank/fill.tcl,$(BANK_LOGS)/10_fill.log)
	@grep '^fill:' $(BANK_LOGS)/10_fill.log
$(BANK_DIR)/final.def $(BANK_DIR)/final.v $(BANK_DIR)/final.spef &: $(call bank_stage_inputs,eco,$(BANK_DIR)/10_fill.def $(LAYOUT_HOOKS)) \
    $(BANK_DIR)/settings/route.txt
	$(call timed,$(BANK_LOGS),11_eco) env $(BANK_ROUTE_ENV) $(if $(bank_from_second),BANK_KEEP_LOGIC=1) \
	  $(call run_layout,flow/bank/eco.tcl,$(BANK_LOGS)/11_eco.log)
	@grep '^eco:' $(BANK_LOGS)/11_eco.log

# GDS from the final database, the kit's cells kept as instances
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
BANK_GDS_ENV = GDS_DEF=$(BANK_DIR)/final.def GDS_OUT=$(BANK_DIR)/final.gds \
  GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_EMPTY="$(BANK_MACROS)" GDS_VIA_PREFIX=tcc_bank_ \
  GDS_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
  GDS_CELLS="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"
$(BANK_DIR)/final.gds: $(call hashes,$(BANK_DIR)/final.def flow/common/gds.py)
	$(call timed,$(BANK_LOGS),gds) env $(BANK_GDS_ENV) $(GDS_PYTHON) flow/common/gds.py > $(BANK_LOGS)/gds.log 2>&1 || { cat $(BANK_LOGS)/gds.log; exit 1; }
	@tail -1 $(BANK_LOGS)/gds.log

# 6 timing at the slow corner
$(BANK_DIR)/6_timing/summary.txt: $(call bank_stage_inputs,timing,$(BANK_DIR)/5_3_place.def)
	$(call timed,$(BANK_LOGS),6_timing) env $(BANK_LAYOUT_ENV) $(call run_layout,flow/bank/timing.tcl,$(BANK_LOGS)/6_timing.log)
	@cat $@

# Views for the top: the abstract and one Liberty file a corner, from the
# routed bank, or from the placed bank with BANK_VIEW_SOURCE=5_3_place.
BANK_VIEW_SOURCE ?= final
BANK_VIEW_SPEF = $(if $(filter final,$(BANK_VIEW_SOURCE)),$(BANK_DIR)/final.spef,none)
BANK_VIEW_ENV = BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) BANK_VIEW_SPEF=$(BANK_VIEW_SPEF)
$(BANK_DIR)/settings/views.txt: FORCE
	$(call settings,SOURCE=$(BANK_VIEW_SOURCE))
$(BANK_DIR)/tcc_bank.lef: $(call bank_stage_inputs,abstract,$(BANK_DIR)/$(BANK_VIEW_SOURCE).def) $(BANK_DIR)/settings/views.txt
	$(call timed,$(BANK_LOGS),abstract) env $(BANK_LAYOUT_ENV) $(BANK_VIEW_ENV) $(call run_layout,flow/bank/abstract.tcl,$(BANK_LOGS)/abstract.log)
$(BANK_DIR)/tcc_bank_%.lib $(BANK_DIR)/tcc_bank_%.clock $(BANK_DIR)/tcc_bank_%.ports: $(call bank_stage_inputs,views,$(BANK_DIR)/$(BANK_VIEW_SOURCE).def $(filter-out none,$(BANK_VIEW_SPEF))) \
    $(BANK_DIR)/settings/views.txt
	$(call timed,$(BANK_LOGS),views_$*) env $(BANK_LAYOUT_ENV) $(BANK_VIEW_ENV) FLOW_CORNER=$* \
	  $(call run_layout,flow/bank/views.tcl,$(BANK_LOGS)/views_$*.log)
BANK_VIEWS := $(BANK_DIR)/tcc_bank.lef $(foreach corner,SS TT FF,$(BANK_DIR)/tcc_bank_$(corner).lib $(BANK_DIR)/tcc_bank_$(corner).clock $(BANK_DIR)/tcc_bank_$(corner).ports)

# equivalence of the stitched netlist with the RTL, scan held off
BANK_EQUIV := $(BANK_DIR)/equiv
$(BANK_EQUIV)/passed: $(call hashes,$(BANK_DIR)/5_2_scan_stitch.def $(BANK_RTL) tools/equiv_netlist.py tools/tools.mk)
	@rm -rf $(BANK_EQUIV) && mkdir -p $(BANK_EQUIV)/in $(BANK_LOGS)
	$(call run_reference,tcc_bank,$(call asap7_libs,SS) $(call macro_libs,$(BANK_MACROS)),$(BANK_RTL),$(BANK_EQUIV)/in/reference.v,$(BANK_LOGS)/equiv_reference.log)
	$(PYTHON) tools/equiv_netlist.py $(BANK_DIR)/5_2_scan_stitch.v $(BANK_EQUIV)/in/netlist.v scan_out
	cp -r $(BANK_DIR)/1_synth/stages $(BANK_EQUIV)/in/stages
	printf '$(call equivalence_job,tcc_bank,$(abspath $(call asap7_libs,SS) $(call macro_libs,$(BANK_MACROS))),core_clk,$(BANK_EQUIV_SECONDS))' > $(BANK_EQUIV)/job.yaml
	$(call run_equivalence,$$(realpath $(BANK_EQUIV)),$(abspath $(BANK_LOGS))/equiv.log,$(TIMER) -f "equiv: %e s$(comma) %M KB" -o $(abspath $(BANK_LOGS))/equiv.time)
	@tail -3 $(BANK_LOGS)/equiv.log
	@touch $@

# floorplan and scan targets held against the placed design
bank_check = env CHECK_DEF=$(1) CHECK_SETTINGS=$(BANK_DIR)/floorplan.settings CHECK_CHAINS=$(BANK_SCAN_CHAINS) \
  CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
  CHECK_NORTH="stb_* cfg_* walk_*" CHECK_SOUTH="bex_* core_clk core_rst_n scan_* test_mode" \
  $(call run_layout,scripts/check_floorplan.tcl,$(2))
# on the detailed placement, where the specification measures utilization
$(BANK_DIR)/check_floorplan.passed: $(call hashes,$(BANK_DIR)/5_3_place.def $(BANK_DIR)/floorplan.settings scripts/check_floorplan.tcl)
	$(call bank_check,$(BANK_DIR)/5_3_place.def,$(BANK_LOGS)/check_floorplan.log) || { tail -20 $(BANK_LOGS)/check_floorplan.log; exit 1; }
	@grep '^check_floorplan' $(BANK_LOGS)/check_floorplan.log
	@touch $@

# The check must be seen to fail: a copy of the placed design with way 0's
# first record macro turned a quarter and moved across the west channel.
bank-check-floorplan-broken: $(BANK_DIR)/5_3_place.def
	sed -E '/^ *- u_rec0a[^ ]* fakeram/ s/\( [0-9]+ [0-9]+ \) FN/( 1080 170000 ) W/' $< > $(BANK_DIR)/broken.def
	@if ! grep -Eq '^ *- u_rec0a.*\) W ;' $(BANK_DIR)/broken.def; then echo "broken copy not made"; exit 1; fi
	@if $(call bank_check,$(BANK_DIR)/broken.def,$(BANK_LOGS)/check_floorplan_broken.log); then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; fi
	@grep '^check_floorplan' $(BANK_LOGS)/check_floorplan_broken.log
	@echo "check_floorplan failed on the broken copy, as it must"

# and on a placed bank whose north strip is one row shallower: in the first
# revision the utilization falls out of its window, in the second the strip is
# one row short of what the first revision's placement needs
bank-check-strip-broken: $(BANK_DIR)/5_3_place.def
	awk -f tests/cases/floorplan/strip_one_row_short.awk $< $< > $(BANK_DIR)/strip_broken.def
	@if cmp -s $< $(BANK_DIR)/strip_broken.def; then echo "broken copy not made"; exit 1; fi
	@if $(call bank_check,$(BANK_DIR)/strip_broken.def,$(BANK_LOGS)/check_strip_broken.log); then \
	  echo "check_floorplan passed a strip one row short"; exit 1; fi
	@grep -E '^check_floorplan: (FAIL|ok  ) (utilization|strip)' $(BANK_LOGS)/check_strip_broken.log
	@grep -Eq '^check_floorplan: FAIL $(if $(filter 2,$(REVISION)),strip,utilization)' $(BANK_LOGS)/check_strip_broken.log || \
	  { echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan failed on the strip one row short, as it must"

# picture of the placed bank
doc/tcc_bank_placed.png: $(call hashes,$(BANK_DIR)/5_3_place.def scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BANK_DIR)/5_3_place.def PICTURE_OUT=$(abspath $@) \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(BANK_LOGS)/picture.log 2>&1

# early sign-off of the placed bank, by default the stitched global placement that CI builds
BANK_EARLY_DEF ?= $(BANK_DIR)/5_2_scan_stitch.def
bank-early: $(BANK_EARLY_DEF)
	signoff run signoff/tcc_bank.toml --early $< --out $(BANK_DIR)/early

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan-swap bank-global-place bank-stitch bank-place bank-cts bank-global-route bank-detail-route bank-fill bank-final bank-gds bank bank-timing \
  bank-equiv bank-check-floorplan bank-check-floorplan-broken bank-check-strip-broken bank-add-strip-broken bank-picture bank-abstract bank-views bank-early ci-bank
bank-synth: $(BANK_DIR)/synth.v
bank-floorplan: $(BANK_DIR)/2_floorplan.def
bank-pdn: $(BANK_DIR)/3_pdn.def
bank-scan-swap: $(BANK_DIR)/4_scan_swap.def
bank-global-place: $(BANK_DIR)/5_1_global_place.def
bank-stitch: $(BANK_DIR)/5_2_scan_stitch.def
bank-place: $(BANK_DIR)/5_3_place.def
bank-cts: $(BANK_DIR)/7_cts.def
bank-global-route: $(BANK_DIR)/8_global_route.def
bank-detail-route: $(BANK_DIR)/9_detail_route.def
bank-fill: $(BANK_DIR)/10_fill.def
bank-final: $(BANK_DIR)/final.def
bank-gds: $(BANK_DIR)/final.gds
bank: $(BANK_DIR)/synth.v $(BANK_DIR)/final.gds $(BANK_VIEWS)
bank-timing: $(BANK_DIR)/6_timing/summary.txt
bank-equiv: $(BANK_EQUIV)/passed
bank-check-floorplan: $(BANK_DIR)/check_floorplan.passed
bank-picture: doc/tcc_bank_placed.png
bank-abstract: $(BANK_DIR)/tcc_bank.lef
bank-views: $(BANK_VIEWS)

# continuous integration: the bank through detailed placement, its checks,
# and the proof of the stitched netlist against the RTL
ci-bank: bank-place bank-check-floorplan bank-check-floorplan-broken bank-check-strip-broken bank-equiv
