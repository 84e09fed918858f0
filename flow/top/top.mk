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
# abstract for the floorplan, and its slow-corner view for timing.
# TOP_BANK_LIB=none runs the layout without timing through the banks.
TOP_BANK_LEF ?= $(BANK_DIR)/tcc_bank.lef
TOP_BANK_LIB ?= $(BANK_DIR)/tcc_bank_SS.lib

# Every stage reads one copy of the bank's views, taken when their content changes, so that a bank
# run going on at the same time cannot hand two stages different views.
TOP_VIEWS := $(TOP_DIR)/views
top_bank_lef := $(TOP_VIEWS)/tcc_bank.lef
top_bank_view := $(if $(filter-out none,$(TOP_BANK_LIB)),$(TOP_VIEWS)/tcc_bank.lib)
$(top_bank_lef): $(call hashes,$(TOP_BANK_LEF))
	@mkdir -p $(@D)
	cp $(TOP_BANK_LEF) $@
$(TOP_VIEWS)/tcc_bank.lib: $(call hashes,$(filter-out none,$(TOP_BANK_LIB)))
	@mkdir -p $(@D)
	cp $(TOP_BANK_LIB) $@

TOP_SYNTH := $(TOP_DIR)/1_synth/tcc_top.v
TOP_LAYOUT_ENV = FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=tcc_top FLOW_BUILD=$(TOP_DIR) \
  FLOW_THREADS=$(TOP_THREADS) FLOW_MACROS="$(TOP_MACROS)" FLOW_NETLIST=$(TOP_SYNTH) FLOW_SDC=$(TOP_SDC) \
  FLOW_MAX_LAYER=M7 TOP_BANK_LEF=$(top_bank_lef) TOP_BANK_LIB=$(or $(top_bank_view),none) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY)

$(TOP_DIR)/settings/synth.txt: FORCE
	$(call settings,VTS=$(ASAP7_VTS) DONT_USE=$(DONT_USE) THREADS=$(TOP_THREADS) BANK_LIB=$(TOP_BANK_LIB))
$(TOP_DIR)/settings/layout.txt: FORCE
	$(call settings,BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) THREADS=$(TOP_THREADS))
$(TOP_DIR)/settings/place.txt: FORCE
	$(call settings,DENSITY=$(TOP_PLACE_DENSITY))

# 1 synthesis, the banks as black boxes
$(TOP_SYNTH): $(call hashes,$(TOP_RTL) rtl/tcc_bank.sv $(TOP_SDC) tools/synth.tcl) $(top_bank_view) $(TOP_DIR)/settings/synth.txt
	@rm -rf $(TOP_DIR)/1_synth
	$(call timed,$(TOP_LOGS),1_synth) env SYNTH_TOP=tcc_top SYNTH_OUT=$(TOP_DIR)/1_synth SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_LIBS="$(call asap7_libs,SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP_MACROS)) $(top_bank_view)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(TOP_RTL) rtl/tcc_bank.sv" SYNTH_BLACKBOX=tcc_bank \
	  SYNTH_SDC=$(TOP_SDC) SIGNOFF_MODE=func $(call run_synthesis,$(TOP_LOGS)/1_synth.log)
	@grep -E '^(cells|registers|area)' $(TOP_DIR)/1_synth/results.txt
$(TOP_DIR)/synth.v: $(TOP_SYNTH)
	cp $< $@

# 2 floorplan, 3 power grid, 4 scan swap, 5 placement
top_stage_inputs = $(call hashes,$(TOP_SDC) $(FLOW_COMMON) flow/top/settings.tcl flow/top/$(1).tcl $(top_bank_lef) $(top_bank_view) $(2)) \
  $(TOP_DIR)/settings/layout.txt

$(TOP_DIR)/2_floorplan.def: $(call top_stage_inputs,floorplan,$(TOP_SYNTH))
	$(call timed,$(TOP_LOGS),2_floorplan) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log)
$(TOP_DIR)/3_pdn.def: $(call top_stage_inputs,pdn,$(TOP_DIR)/2_floorplan.def)
	$(call timed,$(TOP_LOGS),3_pdn) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/pdn.tcl,$(TOP_LOGS)/3_pdn.log)
$(TOP_DIR)/4_scan_swap.def: $(call top_stage_inputs,scan_swap,$(TOP_DIR)/3_pdn.def)
	$(call timed,$(TOP_LOGS),4_scan_swap) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/scan_swap.tcl,$(TOP_LOGS)/4_scan_swap.log)
$(TOP_DIR)/5_1_global_place.def: $(call top_stage_inputs,global_place,$(TOP_DIR)/4_scan_swap.def) $(TOP_DIR)/settings/place.txt
	$(call timed,$(TOP_LOGS),5_1_global_place) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/global_place.tcl,$(TOP_LOGS)/5_1_global_place.log)
$(TOP_DIR)/5_2_scan_stitch.def: $(call top_stage_inputs,scan_stitch,$(TOP_DIR)/5_1_global_place.def)
	$(call timed,$(TOP_LOGS),5_2_scan_stitch) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/scan_stitch.tcl,$(TOP_LOGS)/5_2_scan_stitch.log)
$(TOP_DIR)/5_3_place.def: $(call top_stage_inputs,detail_place,$(TOP_DIR)/5_2_scan_stitch.def)
	$(call timed,$(TOP_LOGS),5_3_place) env $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/detail_place.tcl,$(TOP_LOGS)/5_3_place.log)
	@cat $(TOP_DIR)/reports/5_3_place_summary.txt

# picture of the placed top
doc/tcc_top_placed.png: $(call hashes,$(TOP_DIR)/5_3_place.def flow/top/picture.tcl) $(top_bank_lef)
	@mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/5_3_place.def PICTURE_OUT=$(abspath $@) TOP_BANK_LEF=$(top_bank_lef) \
	  FLOW_PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(TOP_MACROS)" \
	  $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

# early sign-off of the synthesized top
top-early: $(TOP_DIR)/synth.v
	signoff run signoff/tcc_top.toml --early $< --out $(TOP_DIR)/early

.PHONY: top-synth top-floorplan top-pdn top-scan-swap top-global-place top-stitch top-place top-picture top-early
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.def
top-pdn: $(TOP_DIR)/3_pdn.def
top-scan-swap: $(TOP_DIR)/4_scan_swap.def
top-global-place: $(TOP_DIR)/5_1_global_place.def
top-stitch: $(TOP_DIR)/5_2_scan_stitch.def
top-place: $(TOP_DIR)/5_3_place.def
top-picture: doc/tcc_top_placed.png
