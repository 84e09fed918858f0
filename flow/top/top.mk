# tcc_top

TOP_DIR := $(BUILD)/tcc_top
TOP_LOGS := $(TOP_DIR)/logs
TOP_THREADS ?= 4
TOP_RTL := rtl/tcc_pkg.sv rtl/tcc_top.sv rtl/tcc_ingress.sv rtl/tcc_walker.sv rtl/tcc_export_arb.sv \
  rtl/tcc_export_fifo.sv rtl/tcc_regs.sv rtl/tcc_regs_core.sv rtl/tcc_sram_256x256.sv rtl/tcc_sram_256x128.sv \
  rtl/tcc_clock_gate.sv rtl/tcc_sync.sv
TOP_SDC := constraints/tcc_top.sdc
TOP_MACROS := fakeram7_256x256 fakeram_256x128
TOP_PLACE_DENSITY ?= 0.55

# The bank is a hardened block: the top reads its RTL for the ports alone, its
# abstract for the floorplan, its view of each corner for timing and its layout
# for the GDS. TOP_BANK_LIB names the slow view, and the others are found
# beside it. TOP_BANK_LIB=none runs the layout without timing through the banks.
TOP_BANK_LEF ?= $(BANK_DIR)/tcc_bank.lef
TOP_BANK_LIB ?= $(BANK_DIR)/tcc_bank_SS.lib
TOP_BANK_GDS ?= $(BANK_DIR)/final.gds
TOP_CORNERS := SS FF TT

# Every stage reads one copy of the bank's views, taken when their content changes, so that a bank
# run going on at the same time cannot hand two stages different views. The bank's files are no
# prerequisites here: the top never asks make to rebuild the bank.
TOP_VIEWS := $(TOP_DIR)/views
top_bank_lef := $(TOP_VIEWS)/tcc_bank.lef
top_bank_source = $(subst _SS.lib,_$(1).lib,$(TOP_BANK_LIB))
top_bank_views := $(if $(filter-out none,$(TOP_BANK_LIB)),$(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/tcc_bank_$(corner).lib))
top_bank_view := $(filter %_SS.lib,$(top_bank_views))
top_bank_clocks := $(patsubst %.lib,%.clock,$(top_bank_views))
top_bank_ports := $(patsubst %.lib,%.ports,$(top_bank_views))
top_bank_gds := $(if $(wildcard $(TOP_BANK_GDS)),$(TOP_VIEWS)/tcc_bank.gds)
define top_take_view
	@mkdir -p $(@D)
	@if ! cmp -s $(1) $@; then cp $(1) $@ && echo "bank view taken: $(1)"; fi
endef
$(top_bank_lef): FORCE
	$(call top_take_view,$(TOP_BANK_LEF))
$(top_bank_views): $(TOP_VIEWS)/tcc_bank_%.lib: FORCE
	$(call top_take_view,$(call top_bank_source,$*))
$(top_bank_clocks): $(TOP_VIEWS)/tcc_bank_%.clock: FORCE
	$(call top_take_view,$(subst _SS.lib,_$*.clock,$(TOP_BANK_LIB)))
$(top_bank_ports): $(TOP_VIEWS)/tcc_bank_%.ports: FORCE
	$(call top_take_view,$(subst _SS.lib,_$*.ports,$(TOP_BANK_LIB)))
$(TOP_VIEWS)/tcc_bank.gds: FORCE
	$(call top_take_view,$(TOP_BANK_GDS))

TOP_SYNTH := $(TOP_DIR)/1_synth/tcc_top.v
# Two steps that the first revision's top needed once its banks came from the second revision's
# layout (run shared_bank), off otherwise: clock gates whose registers spread far are cloned before
# the tree (TOP_SPLIT_GATES), and the ECO's boundary balance may swap drivers that the balance of the
# means kept and feed a leaf one stage up where it must come earlier (TOP_BOUNDARY_EARLIER).
TOP_SPLIT_GATES ?= $(BANK_FROM_SECOND)
TOP_BOUNDARY_EARLIER ?= $(BANK_FROM_SECOND)
TOP_LAYOUT_ENV = FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=tcc_top FLOW_BUILD=$(TOP_DIR) \
  FLOW_THREADS=$(TOP_THREADS) FLOW_MACROS="$(TOP_MACROS)" FLOW_NETLIST=$(TOP_SYNTH) FLOW_SDC=$(TOP_SDC) \
  FLOW_MAX_LAYER=M7 TOP_BANK_LEF=$(top_bank_lef) TOP_BANK_LIB=$(or $(top_bank_view),none) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  $(foreach corner,$(TOP_CORNERS),TOP_BANK_LIB_$(corner)=$(or $(filter %_$(corner).lib,$(top_bank_views)),none)) \
  $(foreach corner,$(TOP_CORNERS),TOP_BANK_CLOCK_$(corner)=$(or $(filter %_$(corner).clock,$(top_bank_clocks)),none)) \
  $(foreach corner,$(TOP_CORNERS),TOP_BANK_PORTS_$(corner)=$(or $(filter %_$(corner).ports,$(top_bank_ports)),none)) \
  TOP_BANK_GDS=$(or $(top_bank_gds),none) TOP_SPLIT_GATES=$(TOP_SPLIT_GATES) TOP_BOUNDARY_EARLIER=$(TOP_BOUNDARY_EARLIER)

$(TOP_DIR)/settings/synth.txt: FORCE
	$(call settings,VTS=$(ASAP7_VTS) DONT_USE=$(DONT_USE) THREADS=$(TOP_THREADS) BANK_LIB=$(TOP_BANK_LIB))
$(TOP_DIR)/settings/layout.txt: FORCE
	$(call settings,BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) THREADS=$(TOP_THREADS))
$(TOP_DIR)/settings/place.txt: FORCE
	$(call settings,DENSITY=$(TOP_PLACE_DENSITY))
$(TOP_DIR)/settings/tree.txt: FORCE
	$(call settings,SPLIT_GATES=$(TOP_SPLIT_GATES) BOUNDARY_EARLIER=$(TOP_BOUNDARY_EARLIER))

# 1 synthesis, the banks as black boxes; in the second revision the first
# revision's netlist
ifeq ($(REVISION),2)
$(eval $(call first_revision_netlist,tcc_top))
else
$(TOP_SYNTH): $(call hashes,$(TOP_RTL) rtl/tcc_bank.sv $(TOP_SDC) tools/synth.tcl) $(top_bank_view) $(TOP_DIR)/settings/synth.txt
	@rm -rf $(TOP_DIR)/1_synth
	$(call timed,$(TOP_LOGS),1_synth) env SYNTH_TOP=tcc_top SYNTH_OUT=$(TOP_DIR)/1_synth SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_LIBS="$(call asap7_libs,SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP_MACROS)) $(top_bank_view)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(TOP_RTL) rtl/tcc_bank.sv" SYNTH_BLACKBOX=tcc_bank \
	  SYNTH_SDC=$(TOP_SDC) SIGNOFF_MODE=func $(call run_synthesis,$(TOP_LOGS)/1_synth.log)
	@grep -E '^(cells|registers|area)' $(TOP_DIR)/1_synth/results.txt
endif
$(TOP_DIR)/synth.v: $(TOP_SYNTH)
	cp $< $@

# 2 floorplan, 3 power grid, 4 scan swap, 5 placement
top_stage_inputs = $(call hashes,$(TOP_SDC) $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/top/settings.tcl flow/top/$(1).tcl $(top_bank_lef) $(top_bank_view) $(2)) \
  $(TOP_DIR)/settings/layout.txt

$(TOP_DIR)/2_floorplan.def: $(call top_stage_inputs,floorplan,$(TOP_SYNTH))
	$(call timed,$(TOP_LOGS),2_floorplan) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log)
$(TOP_DIR)/3_pdn.def: $(call top_stage_inputs,pdn,$(TOP_DIR)/2_floorplan.def)
	$(call timed,$(TOP_LOGS),3_pdn) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/pdn.tcl,$(TOP_LOGS)/3_pdn.log)
$(TOP_DIR)/4_scan_swap.def: $(call top_stage_inputs,scan_swap,$(TOP_DIR)/3_pdn.def)
	$(call timed,$(TOP_LOGS),4_scan_swap) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/scan_swap.tcl,$(TOP_LOGS)/4_scan_swap.log)
$(TOP_DIR)/5_1_global_place.def: $(call top_stage_inputs,global_place,$(TOP_DIR)/4_scan_swap.def) $(TOP_DIR)/settings/place.txt
	$(call timed,$(TOP_LOGS),5_1_global_place) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/global_place.tcl,$(TOP_LOGS)/5_1_global_place.log)
# The second revision takes its chains from the first revision's stitched layout, which is brought
# up to date there first. That make starts after the one for the first revision's netlist, so that
# parallel make does not run two of them at once.
top_first_stitch := $(FIRST_BUILD)/tcc_top/5_2_scan_stitch.def
$(TOP_DIR)/5_2_scan_stitch.def: $(call top_stage_inputs,scan_stitch,$(TOP_DIR)/5_1_global_place.def $(if $(filter 2,$(REVISION)),$(top_first_stitch)))
	$(call timed,$(TOP_LOGS),5_2_scan_stitch) env $(TOP_LAYOUT_ENV) FLOW_REVISION=$(REVISION) FLOW_FIRST_STITCH=$(top_first_stitch) \
	  $(call run_layout,flow/top/scan_stitch.tcl,$(TOP_LOGS)/5_2_scan_stitch.log)
ifeq ($(REVISION),2)
$(top_first_stitch): $(FIRST_BUILD)/tcc_top/1_synth/tcc_top.v FORCE
	$(MAKE) --no-print-directory REVISION=1 $@
endif
$(TOP_DIR)/5_3_place.def: $(call top_stage_inputs,detail_place,$(TOP_DIR)/5_2_scan_stitch.def)
	$(call timed,$(TOP_LOGS),5_3_place) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/detail_place.tcl,$(TOP_LOGS)/5_3_place.log)
	@cat $(TOP_DIR)/reports/5_3_place_summary.txt

# 6 clock tree, 7 routing, 8 ECO on the routed database, final: fill, parasitics, reports and GDS
top_late_inputs = $(call top_stage_inputs,$(1),$(2)) $(top_bank_views) $(top_bank_clocks)

$(TOP_DIR)/6_cts.def: $(call top_late_inputs,cts,$(TOP_DIR)/5_3_place.def) $(TOP_DIR)/settings/tree.txt
	$(call timed,$(TOP_LOGS),6_cts) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/cts.tcl,$(TOP_LOGS)/6_cts.log)
	@cat $(TOP_DIR)/reports/6_cts_summary.txt
$(TOP_DIR)/7_route.def: $(call top_late_inputs,route,$(TOP_DIR)/6_cts.def)
	$(call timed,$(TOP_LOGS),7_route) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/route.tcl,$(TOP_LOGS)/7_route.log)
	@cat $(TOP_DIR)/reports/7_global_route_summary.txt
$(TOP_DIR)/8_eco.def: $(call top_late_inputs,eco,$(TOP_DIR)/7_route.def $(LAYOUT_HOOKS) flow/top/boundary.tcl) $(top_bank_ports) \
    $(TOP_DIR)/settings/tree.txt
	$(call timed,$(TOP_LOGS),8_eco) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/eco.tcl,$(TOP_LOGS)/8_eco.log)
	@cat $(TOP_DIR)/reports/8_eco_before.txt $(TOP_DIR)/reports/8_eco_after.txt
# sign-off compares the final netlist with synth.v, so the final stage keeps the copy current
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.gds &: $(call top_late_inputs,final,$(TOP_DIR)/8_eco.def $(LAYOUT_HOOKS)) $(top_bank_gds) \
    | $(TOP_DIR)/synth.v
	$(call timed,$(TOP_LOGS),final) env $(TOP_LAYOUT_ENV) TOP_FINAL_FROM=8_eco $(call run_layout,flow/top/final.tcl,$(TOP_LOGS)/final.log)
	@cat $(TOP_DIR)/reports/8_final_summary.txt $(TOP_DIR)/reports/8_final_bank_clock.txt

# picture of the placed top
doc/tcc_top_placed.png: $(call hashes,$(TOP_DIR)/5_3_place.def flow/top/picture.tcl) $(top_bank_lef)
	@mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/5_3_place.def PICTURE_OUT=$(abspath $@) TOP_BANK_LEF=$(top_bank_lef) \
	  FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(TOP_MACROS)" \
	  $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

# picture of the routed top
doc/tcc_top_routed.png: $(call hashes,$(TOP_DIR)/final.def flow/top/picture.tcl) $(top_bank_lef)
	@mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_OUT=$(abspath $@) TOP_BANK_LEF=$(top_bank_lef) PICTURE_LAYERS="M6 M7" \
	  FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(TOP_MACROS)" \
	  $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1

# early sign-off of the synthesized top
top-early: $(TOP_DIR)/synth.v
	signoff run signoff/tcc_top.toml --early $< --out $(TOP_DIR)/early

.PHONY: top-synth top-floorplan top-pdn top-scan-swap top-global-place top-stitch top-place top-picture top-early \
  top-cts top-route top-eco top-final top-routed-picture
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.def
top-pdn: $(TOP_DIR)/3_pdn.def
top-scan-swap: $(TOP_DIR)/4_scan_swap.def
top-global-place: $(TOP_DIR)/5_1_global_place.def
top-stitch: $(TOP_DIR)/5_2_scan_stitch.def
top-place: $(TOP_DIR)/5_3_place.def
top-cts: $(TOP_DIR)/6_cts.def
top-route: $(TOP_DIR)/7_route.def
top-eco: $(TOP_DIR)/8_eco.def
top-final: $(TOP_DIR)/final.def
top-picture: doc/tcc_top_placed.png
top-routed-picture: doc/tcc_top_routed.png

# floorplan and scan targets held against the placed and the final top
top_check = env CHECK_DEF=$(1) CHECK_SETTINGS=$(TOP_DIR)/floorplan.settings \
  CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(top_bank_lef)" \
  $(call run_layout,scripts/check_floorplan_top.tcl,$(2))
$(TOP_DIR)/check_floorplan_%.passed: $(call hashes,$(TOP_DIR)/%.def $(TOP_DIR)/floorplan.settings scripts/check_floorplan_top.tcl) $(top_bank_lef)
	$(call top_check,$(TOP_DIR)/$*.def,$(TOP_LOGS)/check_floorplan_$*.log) || { grep FAIL $(TOP_LOGS)/check_floorplan_$*.log; exit 1; }
	@grep '^check_floorplan_top' $(TOP_LOGS)/check_floorplan_$*.log | tail -1
	@touch $@

# The check must be seen to fail: a copy of the placed top with the second bank moved 3 um east,
# which widens its west channel past 12 um.
top-check-floorplan-broken: $(TOP_DIR)/5_3_place.def $(top_bank_lef)
	awk '/^ *- u_bank1 tcc_bank / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 3000; break } } { print }' $< > $(TOP_DIR)/broken.def
	@if cmp -s $< $(TOP_DIR)/broken.def; then echo "broken copy not made"; exit 1; fi
	@if $(call top_check,$(TOP_DIR)/broken.def,$(TOP_LOGS)/check_floorplan_broken.log); then \
	  echo "check_floorplan_top passed a broken floorplan"; exit 1; fi
	@grep 'FAIL' $(TOP_LOGS)/check_floorplan_broken.log
	@echo "check_floorplan_top failed on the broken copy, as it must"

.PHONY: top-check-floorplan top-check-final top-check-floorplan-broken
top-check-floorplan: $(TOP_DIR)/check_floorplan_5_3_place.passed
top-check-final: $(TOP_DIR)/check_floorplan_final.passed

# the power bumps over the top's M9 straps, as sign-off's feed points (a committed file)
TOP_BUMPS := signoff/$(if $(filter 2,$(REVISION)),rev2/)tcc_top.bumps.toml
top-bumps: $(TOP_DIR)/final.def
	$(PYTHON) scripts/bumps.py --def $< --out $(TOP_BUMPS)
.PHONY: top-bumps
