include tools/sim.mk

SO_SCRIPTS := scripts/signoff
SO_DIR := $(BUILD)/signoff-scripts
SO_THREADS ?= 4
SIGNOFF ?= signoff
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=
SO_BANK_RUN ?= $(BUILD)/so/tcc_bank-signoff
SO_TOP_RUN ?= $(BUILD)/so/tcc_top-signoff
# the second revision's sign-off configurations stand in signoff/rev2/
SO_CONFIGS := $(if $(filter 2,$(REVISION)),rev2/)
SO_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
SO_CORNERS := SS FF
SO_MODES := func shift

# Inputs. By default the final netlists and extracted parasitics of the layout
# flows; sign-off's own (SO_BANK_RUN/layout/final.v, parasitics/CORNER.spef)
# serve as well. SO_STAGE=placed takes the placed databases instead, with
# parasitics estimated from placement and ideal clocks, so that the scripts can
# run before the levels are routed.
SO_STAGE ?= final
ifeq ($(SO_STAGE),placed)
SO_BANK_NETLIST ?= $(BANK_DIR)/5_3_place.v
SO_TOP_NETLIST ?= $(TOP_DIR)/5_3_place.v
SO_BANK_DEF ?= $(BANK_DIR)/5_3_place.def
SO_TOP_DEF ?= $(TOP_DIR)/5_3_place.def
SO_BANK_SPEF ?= $(SO_DIR)/estimate/tcc_bank.spef
SO_TOP_SPEF ?= $(SO_DIR)/estimate/tcc_top.spef
SO_CLOCKS ?= ideal
else
SO_BANK_NETLIST ?= $(BANK_DIR)/final.v
SO_TOP_NETLIST ?= $(TOP_DIR)/final.v
SO_BANK_DEF ?= $(BANK_DIR)/final.def
SO_TOP_DEF ?= $(TOP_DIR)/final.def
SO_BANK_SPEF ?= $(BANK_DIR)/final.spef
SO_TOP_SPEF ?= $(TOP_DIR)/final.spef
SO_CLOCKS ?= propagated
endif
SO_BANK_PLACED_DEF ?= $(BANK_DIR)/5_3_place.def
SO_BANK_LEF ?= $(BANK_DIR)/tcc_bank.lef
SO_BANK_STITCH_LOG ?= $(BANK_LOGS)/5_2_scan_stitch.log
SO_TOP_STITCH_LOG ?= $(TOP_LOGS)/5_2_scan_stitch.log
SO_TOP_SDC ?= $(TOP_SDC)
SO_LEVEL_SDCS ?= $(BANK_SDC)
SO_SDCS ?= $(TOP_SDC) $(BANK_SDC)
# cells whose only timing view is typical, held to 10% of derate in flat timing
SO_TYPICAL_CELLS ?= $(sort $(BANK_MACROS) $(TOP_MACROS))
SO_MEMORY_MODELS ?= tb/sram/fakeram_256x64.sv tb/sram/fakeram_256x128.sv tb/sram/fakeram7_256x256.sv
so_kit_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
so_corner = $(subst CORNER,$(2),$(1))

# parasitics estimated from placement
$(SO_DIR)/estimate/tcc_bank.spef: $(SO_BANK_DEF) $(SO_SCRIPTS)/estimate_parasitics.tcl
	@mkdir -p $(@D)
	env ESTIMATE_LEFS="$(call so_kit_lefs,$(BANK_MACROS))" ESTIMATE_LIBS="$(call asap7_libs,SS) $(call macro_libs,$(BANK_MACROS))" \
	  ESTIMATE_DEF=$< ESTIMATE_PLATFORM=$(PLATFORM_DIR) ESTIMATE_SPEF=$@ \
	  timeout 900 $(call run_layout,$(SO_SCRIPTS)/estimate_parasitics.tcl,$(@D)/tcc_bank.log) || { tail -5 $(@D)/tcc_bank.log; exit 1; }
$(SO_DIR)/estimate/tcc_top.spef: $(SO_TOP_DEF) $(SO_BANK_LEF) $(SO_SCRIPTS)/estimate_parasitics.tcl
	@mkdir -p $(@D)
	env ESTIMATE_LEFS="$(call so_kit_lefs,$(TOP_MACROS)) $(SO_BANK_LEF)" ESTIMATE_LIBS="$(call asap7_libs,SS) $(call macro_libs,$(TOP_MACROS))" \
	  ESTIMATE_DEF=$< ESTIMATE_PLATFORM=$(PLATFORM_DIR) ESTIMATE_SPEF=$@ \
	  timeout 900 $(call run_layout,$(SO_SCRIPTS)/estimate_parasitics.tcl,$(@D)/tcc_top.log) || { tail -5 $(@D)/tcc_top.log; exit 1; }

# 1 flat timing, one session for each mode and corner
SO_FLAT := $(SO_DIR)/flat
so_flat_session = env SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_BANKS="$(SO_BANKS)" FLAT_CLOCKS=$(SO_CLOCKS) \
  FLAT_LEVEL_SDCS="$(or $(5),$(SO_LEVEL_SDCS))" FLAT_TYPICAL_CELLS="$(SO_TYPICAL_CELLS)" \
  FLAT_THREADS=$(SO_THREADS) FLAT_REPORT=$(3) FLAT_LIBS="$(call asap7_libs,$(2)) $(call macro_libs,$(sort $(BANK_MACROS) $(TOP_MACROS)))" \
  FLAT_BANK_NETLIST=$(SO_BANK_NETLIST) FLAT_TOP_NETLIST=$(SO_TOP_NETLIST) \
  FLAT_BANK_SPEF=$(call so_corner,$(SO_BANK_SPEF),$(2)) FLAT_TOP_SPEF=$(call so_corner,$(SO_TOP_SPEF),$(2)) FLAT_SDC=$(4) \
  timeout 1800 $(call run_layout,$(SO_SCRIPTS)/flat_timing.tcl,$(basename $(3)).log)
SO_FLAT_REPORTS := $(foreach mode,$(SO_MODES),$(foreach corner,$(SO_CORNERS),$(SO_FLAT)/$(mode)_$(corner).txt))
$(SO_FLAT)/%.txt: $(SO_BANK_NETLIST) $(SO_TOP_NETLIST) $(foreach corner,$(SO_CORNERS),$(call so_corner,$(SO_BANK_SPEF) $(SO_TOP_SPEF),$(corner))) \
  $(SO_TOP_SDC) $(SO_LEVEL_SDCS) $(SO_SCRIPTS)/flat_timing.tcl $(SO_SCRIPTS)/flat_constraints.tcl
	@mkdir -p $(@D)
	$(call so_flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,$(SO_TOP_SDC)) || { tail -5 $(basename $@).log; exit 1; }

signoff-flat-timing: $(SO_FLAT_REPORTS)
	$(PYTHON) $(SO_SCRIPTS)/flat_check.py timing $^ --banks "$(SO_BANKS)" --typical-cells "$(SO_TYPICAL_CELLS)"

# 4 clock insertion across the levels, and clock-pin slew, from the same sessions
signoff-clock-levels: $(SO_FLAT_REPORTS)
	$(PYTHON) $(SO_SCRIPTS)/flat_check.py levels $^ --banks "$(SO_BANKS)"
signoff-clock-slew: $(SO_FLAT_REPORTS)
	$(PYTHON) $(SO_SCRIPTS)/flat_check.py slew $^ --sdc $(SO_SDCS)

# cell models for simulation: the kit's Liberty functions, and the clock gates,
# taps and other cells that Liberty leaves without one
SO_CELLS := $(SO_DIR)/cells
$(SO_CELLS)/liberty_cells.v: $(call asap7_libs,SS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/liberty_cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"
$(SO_CELLS)/other_cells.v: $(SO_CELLS)/liberty_cells.v $(SO_BANK_NETLIST) $(SO_TOP_NETLIST) $(SO_SCRIPTS)/scan_flush.py
	$(PYTHON) $(SO_SCRIPTS)/scan_flush.py cells --netlists $(SO_BANK_NETLIST) $(SO_TOP_NETLIST) \
	  --models $< $(SO_MEMORY_MODELS) --out $@

# 2 scan shift through every chain of each level, in Verilator
SO_SCAN := $(SO_DIR)/scan
SO_BANK_STITCH = "$(SO_BANK_STITCH_LOG)::^scan_stitch: \d+ flops in \d+ chains of ([\d ]+)$$::$(1)"
SO_TOP_STITCH = $(call SO_BANK_STITCH,4) "$(SO_TOP_STITCH_LOG)::^scan_stitch: core chains ([\d ]+)$$::1" \
  "$(SO_TOP_STITCH_LOG)::^scan_stitch: apb chain ([\d ]+)$$::1"
# $(call so_verilate,DIR,NETLISTS): verilation on one make job, then the C++
# build on SO_THREADS jobs, with make's flags cleared so that an outer make -j
# or its job server cannot raise them. Verilator's own hierarchical build is not
# used: under a parallel make it verilated the bank twice at once, and the top's
# build then started Verilator on itself again and again (about 15,000 processes).
so_clean_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL
so_verilate = $(so_clean_make) timeout 3600 verilator --cc --exe --main --timing --hierarchical -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 1 --verilate-jobs $(SO_THREADS) -CFLAGS -O1 --Mdir $(1)/obj --top-module scan_flush_tb $(SO_SCAN)/levels.vlt \
  $(SO_CELLS)/liberty_cells.v $(SO_CELLS)/other_cells.v $(SO_MEMORY_MODELS) $(2) $(1)/scan_flush_tb.sv > $(1)/build.log 2>&1 && \
  $(so_clean_make) timeout 3600 make -C $(1)/obj -f Vscan_flush_tb.mk -j $(SO_THREADS) \
    -o Vscan_flush_tb.mk -o Vtcc_bank/Vtcc_bank.mk -o Vtcc_bank/tcc_bank.sv >> $(1)/build.log 2>&1 \
  || { grep -m5 -i -E 'error|terminated' $(1)/build.log; echo "scan_flush: FAIL the build of $(1) failed or timed out"; false; }
# The bank is verilated once as a block of its own: inlined four times into the
# top, it kept Verilator busy for over ten minutes.
$(SO_SCAN)/levels.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\nhier_block -module "tcc_bank"\n' > $@

$(SO_SCAN)/bank/chains.json: $(SO_BANK_NETLIST) $(SO_BANK_STITCH_LOG) $(SO_SCRIPTS)/scan_flush.py
	@mkdir -p $(@D)
	$(PYTHON) $(SO_SCRIPTS)/scan_flush.py prepare --top tcc_bank --netlists $(SO_BANK_NETLIST) --stitch $(call SO_BANK_STITCH,1) \
	  --out-json $@ --out-bench $(@D)/scan_flush_tb.sv --out-dump $(abspath $(@D))/dump.txt
$(SO_SCAN)/top/chains.json: $(SO_BANK_NETLIST) $(SO_TOP_NETLIST) $(SO_BANK_STITCH_LOG) $(SO_TOP_STITCH_LOG) $(SO_SCRIPTS)/scan_flush.py
	@mkdir -p $(@D)
	$(PYTHON) $(SO_SCRIPTS)/scan_flush.py prepare --top tcc_top --netlists $(SO_BANK_NETLIST) $(SO_TOP_NETLIST) --stitch $(SO_TOP_STITCH) \
	  --out-json $@ --out-bench $(@D)/scan_flush_tb.sv --out-dump $(abspath $(@D))/dump.txt
$(SO_SCAN)/%/dump.txt: $(SO_SCAN)/%/chains.json $(SO_CELLS)/other_cells.v $(SO_SCAN)/levels.vlt
	rm -rf $(@D)/obj $@
	$(call so_verilate,$(@D),$(if $(filter top,$*),$(SO_BANK_NETLIST) $(SO_TOP_NETLIST),$(SO_BANK_NETLIST)))
	timeout 600 $(@D)/obj/Vscan_flush_tb > $(@D)/sim.log 2>&1 || { tail -5 $(@D)/sim.log; echo "scan_flush: FAIL the simulation of $(@D) failed or timed out"; exit 1; }
	@test -s $@ || { echo "scan_flush: FAIL the simulation wrote no dump"; exit 1; }

# one level at a time, so that make -j does not run two builds of SO_THREADS jobs
$(SO_SCAN)/top/dump.txt: | $(SO_SCAN)/bank/dump.txt

signoff-scan: $(SO_SCAN)/bank/dump.txt $(SO_SCAN)/top/dump.txt
	$(PYTHON) $(SO_SCRIPTS)/scan_flush.py judge --json $(SO_SCAN)/bank/chains.json --dump $(SO_SCAN)/bank/dump.txt
	$(PYTHON) $(SO_SCRIPTS)/scan_flush.py judge --json $(SO_SCAN)/top/chains.json --dump $(SO_SCAN)/top/dump.txt

# 3 four-state run of the top's netlist from an unknown start
SO_XPROP := $(SO_DIR)/xprop
so_xprop = printf '%s\n' $(SO_CELLS)/liberty_cells.v $(SO_CELLS)/other_cells.v $(SO_MEMORY_MODELS) $(2) \
  tests/xprop/tcc_top_xprop_tb.sv > $(1)/files.f && \
  { timeout 900 $(call run_four_state,$(1)/files.f,tcc_top_xprop_tb,$(1)/sim.log); status=$$?; \
    grep 'xprop:' $(1)/sim.log; grep -q '^xprop: PASS' $(1)/sim.log && test $$status -eq 0; }
signoff-xprop: $(SO_CELLS)/other_cells.v $(SO_BANK_NETLIST) $(SO_TOP_NETLIST) tests/xprop/tcc_top_xprop_tb.sv
	@mkdir -p $(SO_XPROP)
	$(call so_xprop,$(SO_XPROP),$(SO_BANK_NETLIST) $(SO_TOP_NETLIST))

# 4 targets of the floorplan and the grid that the sign-off command does not measure
so_utilization = $(call bank_check,$(1),$(2)); grep -E '^check_floorplan: (ok  |FAIL) utilization' $(2) \
  && grep -q '^check_floorplan: ok   utilization' $(2)
signoff-utilization: $(SO_BANK_PLACED_DEF)
	@mkdir -p $(SO_DIR)
	$(call so_utilization,$(SO_BANK_PLACED_DEF),$(SO_DIR)/utilization.log)
so_channels = $(call top_check,$(1),$(2)); grep -E '^check_floorplan_top: (ok  |FAIL) channels' $(2) \
  && grep -q '^check_floorplan_top: ok   channels' $(2)
signoff-channels: $(SO_TOP_DEF)
	@mkdir -p $(SO_DIR)
	$(call so_channels,$(SO_TOP_DEF),$(SO_DIR)/channels.log)
signoff-slvt: $(SO_BANK_DEF) $(SO_TOP_DEF)
	$(PYTHON) $(SO_SCRIPTS)/slvt_share.py $^ --limit 25
signoff-ir-levels:
	$(PYTHON) $(SO_SCRIPTS)/ir_levels.py --bank $(SO_BANK_RUN)/report.json --top $(SO_TOP_RUN)/report.json --limit 3.0

# pins of both levels kept between the revisions, in the second revision
so_pins = $(PYTHON) scripts/compare_pins.py $(1) $(2)
signoff-pins: $(SO_BANK_DEF) $(SO_TOP_DEF)
	$(call so_pins,$(FIRST_BUILD)/tcc_bank/final.def,$(SO_BANK_DEF))
	$(call so_pins,$(FIRST_BUILD)/tcc_top/final.def,$(SO_TOP_DEF))

# every script, each run even when another fails
SO_CHECKS := signoff-flat-timing signoff-clock-levels signoff-clock-slew signoff-scan signoff-xprop \
  signoff-utilization signoff-channels signoff-slvt signoff-ir-levels $(if $(filter 2,$(REVISION)),signoff-pins)
signoff-scripts:
	@failed=""; for check in $(SO_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL$$failed"; exit 1; fi; echo "signoff-scripts: all passed"

# Each script must fail on a deliberately bad input: these targets pass only
# when it does.
SO_BROKEN := $(SO_DIR)/broken
so_must_fail = if { $(1); } > $(2) 2>&1; then cat $(2); echo "$(3): passed a bad input"; exit 1; fi; \
  grep -q $(4) $(2) || { cat $(2); echo "$(3): failed for another reason"; exit 1; }; \
  grep -E 'FAIL|MISS' $(2) | head -5; echo "$(3): failed on the bad input, as it must"

# the functional period cut to 300 ps, a report with a boundary skew miss, the
# partition's constraints left out, the partition's SRAM derate cut to 5%, its
# global derate made other than the top's, and an exception added to it
signoff-flat-timing-broken: $(SO_BANK_NETLIST) $(SO_TOP_NETLIST)
	@mkdir -p $(SO_BROKEN)
	sed 's/set core_period 943/set core_period 300/' $(SO_TOP_SDC) > $(SO_BROKEN)/short_period.sdc
	@grep -q 'core_period 300' $(SO_BROKEN)/short_period.sdc || { echo "broken copy not made"; exit 1; }
	$(call so_flat_session,func,SS,$(SO_BROKEN)/func_SS.txt,$(SO_BROKEN)/short_period.sdc)
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/flat_check.py timing $(SO_BROKEN)/func_SS.txt --sessions func/SS --banks "$(SO_BANKS)" --typical-cells "$(SO_TYPICAL_CELLS)",$(SO_BROKEN)/flat_timing.log,flat timing,'setup and hold [1-9]')
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/flat_check.py timing tests/cases/signoff/flat_boundary_skew.txt --sessions func/SS --banks "$(SO_BANKS)" --typical-cells "$(SO_TYPICAL_CELLS)",$(SO_BROKEN)/flat_skew.log,boundary skew,'boundary skew [1-9]')
	mkdir -p $(SO_BROKEN)/no_partition $(SO_BROKEN)/derate
	: > $(SO_BROKEN)/no_partition.sdc
	$(call so_flat_session,func,SS,$(SO_BROKEN)/no_partition/func_SS.txt,$(SO_TOP_SDC),$(SO_BROKEN)/no_partition.sdc)
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/flat_check.py timing $(SO_BROKEN)/no_partition/func_SS.txt --sessions func/SS --banks "$(SO_BANKS)" --typical-cells "$(SO_TYPICAL_CELLS)",$(SO_BROKEN)/flat_no_partition.log,partition constraints,'typical derate [1-9]')
	sed -e '/fakeram/s/-cell_delay 0\.90/-cell_delay 0.95/' -e '/fakeram/s/-cell_delay 1\.10/-cell_delay 1.05/' $(SO_LEVEL_SDCS) > $(SO_BROKEN)/derate_5.sdc
	@grep -q 'late -cell_delay 1.05 \[get_lib_cells {fakeram' $(SO_BROKEN)/derate_5.sdc || { echo "broken copy not made"; exit 1; }
	$(call so_flat_session,func,SS,$(SO_BROKEN)/derate/func_SS.txt,$(SO_TOP_SDC),$(SO_BROKEN)/derate_5.sdc)
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/flat_check.py timing $(SO_BROKEN)/derate/func_SS.txt --sessions func/SS --banks "$(SO_BANKS)" --typical-cells "$(SO_TYPICAL_CELLS)",$(SO_BROKEN)/flat_derate.log,SRAM derate,'typical derate [1-9]')
	sed 's/^set_timing_derate -late 1.05$$/set_timing_derate -late 1.08/' $(SO_LEVEL_SDCS) > $(SO_BROKEN)/global_derate.sdc
	@grep -q '^set_timing_derate -late 1.08$$' $(SO_BROKEN)/global_derate.sdc || { echo "broken copy not made"; exit 1; }
	@$(call so_must_fail,$(call so_flat_session,func,SS,$(SO_BROKEN)/derate/global.txt,$(SO_TOP_SDC),$(SO_BROKEN)/global_derate.sdc) || { cat $(SO_BROKEN)/derate/global.txt; false; },$(SO_BROKEN)/flat_global.log,global derate,'is not the top')
	{ cat $(SO_LEVEL_SDCS); echo 'set_false_path -from [get_ports stb_valid]'; } > $(SO_BROKEN)/exception.sdc
	@$(call so_must_fail,$(call so_flat_session,func,SS,$(SO_BROKEN)/derate/exception.txt,$(SO_TOP_SDC),$(SO_BROKEN)/exception.sdc) || { cat $(SO_BROKEN)/derate/exception.txt; false; },$(SO_BROKEN)/flat_exception.log,partition exception,'would not be carried')

# reports with a bank clocked 45 ps late and a clock pin slower than the limit
signoff-clock-levels-broken:
	@mkdir -p $(SO_BROKEN)
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/flat_check.py levels tests/cases/signoff/flat_late_bank.txt --sessions func/SS,$(SO_BROKEN)/levels.log,clock levels,'MISS')
signoff-clock-slew-broken:
	@mkdir -p $(SO_BROKEN)
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/flat_check.py slew tests/cases/signoff/flat_late_bank.txt --sessions func/SS --sdc tests/cases/signoff/clock_slew_limit.sdc,$(SO_BROKEN)/slew.log,clock slew,'MISS')

# a stitching report that claims one more flop in the bank's chain 0 than the
# netlist holds, judged against the bank's simulation
signoff-scan-broken: $(SO_SCAN)/bank/dump.txt
	@mkdir -p $(SO_BROKEN)/scan
	awk '/^scan_stitch: [0-9]+ flops in/ { $$8 = $$8 + 1 } { print }' $(SO_BANK_STITCH_LOG) > $(SO_BROKEN)/scan/stitch.log
	$(PYTHON) $(SO_SCRIPTS)/scan_flush.py prepare --top tcc_bank --netlists $(SO_BANK_NETLIST) \
	  --stitch "$(SO_BROKEN)/scan/stitch.log::^scan_stitch: \d+ flops in \d+ chains of ([\d ]+)$$::1" \
	  --out-json $(SO_BROKEN)/scan/chains.json --out-bench $(SO_BROKEN)/scan/unused_tb.sv --out-dump unused
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/scan_flush.py judge --json $(SO_BROKEN)/scan/chains.json --dump $(SO_SCAN)/bank/dump.txt,$(SO_BROKEN)/scan.log,scan flush,'do not flush')

# the top's raw core reset cut off from its synchronizer
signoff-xprop-broken: $(SO_CELLS)/other_cells.v $(SO_BANK_NETLIST) $(SO_TOP_NETLIST)
	@mkdir -p $(SO_BROKEN)/xprop
	sed "s/(core_rst_n)/(1'bx)/" $(SO_TOP_NETLIST) > $(SO_BROKEN)/xprop/top.v
	@grep -q "(1'bx)" $(SO_BROKEN)/xprop/top.v || { echo "broken copy not made"; exit 1; }
	@$(call so_must_fail,$(call so_xprop,$(SO_BROKEN)/xprop,$(SO_BANK_NETLIST) $(SO_BROKEN)/xprop/top.v),$(SO_BROKEN)/xprop.log,four-state run,'xprop: FAIL')

# every buffer of the placed bank made the largest one
signoff-utilization-broken: $(SO_BANK_PLACED_DEF)
	@mkdir -p $(SO_BROKEN)
	sed -E 's/ BUFx[0-9]+f?_ASAP7_75t_(R|L|SL) / BUFx24_ASAP7_75t_\1 /' $(SO_BANK_PLACED_DEF) > $(SO_BROKEN)/large_buffers.def
	@$(call so_must_fail,$(call so_utilization,$(SO_BROKEN)/large_buffers.def,$(SO_BROKEN)/utilization_run.log),$(SO_BROKEN)/utilization.log,utilization,'FAIL utilization')

# bank 1 moved 5 um east
signoff-channels-broken: $(SO_TOP_DEF)
	@mkdir -p $(SO_BROKEN)
	awk '$$2 == "u_bank1" && $$3 == "tcc_bank" { $$7 = $$7 + 5000 } { print }' $(SO_TOP_DEF) > $(SO_BROKEN)/moved_bank.def
	@$(call so_must_fail,$(call so_channels,$(SO_BROKEN)/moved_bank.def,$(SO_BROKEN)/channels_run.log),$(SO_BROKEN)/channels.log,channels,'FAIL channels')

# every RVT cell of the top made SLVT
signoff-slvt-broken: $(SO_TOP_DEF)
	@mkdir -p $(SO_BROKEN)
	sed -E 's/(- \S+ \S+_ASAP7_75t_)R /\1SL /' $(SO_TOP_DEF) > $(SO_BROKEN)/slvt.def
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/slvt_share.py $(SO_BROKEN)/slvt.def --limit 25,$(SO_BROKEN)/slvt.log,SLVT share,'MISS')

# reports of 1.3% in the bank and 1.9% at the top on VDD
signoff-ir-levels-broken:
	@mkdir -p $(SO_BROKEN)
	@$(call so_must_fail,$(PYTHON) $(SO_SCRIPTS)/ir_levels.py --bank tests/cases/signoff/ir_bank.json --top tests/cases/signoff/ir_top.json --limit 3.0,$(SO_BROKEN)/ir.log,IR drop of both levels,'MISS')

# a south pin 0.432 um east and a north pin left where the first revision had it
signoff-pins-broken:
	@mkdir -p $(SO_BROKEN)
	@$(call so_must_fail,$(call so_pins,tests/cases/pins/first.def,tests/cases/pins/second_moved.def),$(SO_BROKEN)/pins.log,pin comparison,'not where the first revision')

signoff-scripts-selftest:
	@failed=""; for check in $(sort $(SO_CHECKS) signoff-pins); do \
	  echo "== $$check-broken"; $(MAKE) --no-print-directory $$check-broken || failed="$$failed $$check-broken"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts-selftest: FAIL$$failed"; exit 1; fi; echo "signoff-scripts-selftest: every script failed on its bad input"

# make signoff: both levels to GDS, the sign-off command on each, then the
# scripts above. The second revision's pin comparison and frozen items read the
# first revision's final layouts, which are built first. Only SIGNOFF PASS counts for a level, since an open run still
# exits 0.
SO_BANK_FINAL ?= $(BANK_DIR)/synth.v $(BANK_DIR)/final.def $(BANK_DIR)/final.v $(BANK_DIR)/final.spef $(BANK_DIR)/final.gds \
  $(BANK_DIR)/tcc_bank.lef $(foreach corner,SS TT FF,$(BANK_DIR)/tcc_bank_$(corner).lib)
SO_TOP_FINAL ?= $(TOP_DIR)/synth.v $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds
# A line that names $(MAKE) runs even under make -n, so the sign-off runs stand
# on lines of their own, and the failures are collected in a file.
SO_FAILED := $(SO_DIR)/signoff.failed
signoff:
	@mkdir -p $(SO_DIR) && rm -f $(SO_FAILED) && touch $(SO_FAILED)
	$(if $(filter 2,$(REVISION)),$(MAKE) --no-print-directory REVISION=1 bank top-final)
	$(MAKE) $(SO_BANK_FINAL)
	$(MAKE) $(SO_TOP_FINAL)
	for run in tcc_bank:$(SO_BANK_RUN) tcc_top:$(SO_TOP_RUN); do \
	  level=$${run%%:*}; out=$${run#*:}; \
	  $(SIGNOFF) run signoff/$(SO_CONFIGS)$$level.toml -j $(SO_THREADS) --out $$out $(SIGNOFF_ARGS); \
	  grep -q '"verdict": "PASS"' $$out/report.json || echo $$level >> $(SO_FAILED); \
	done
	$(MAKE) --no-print-directory signoff-scripts || echo scripts >> $(SO_FAILED)
	@if [ -s $(SO_FAILED) ]; then echo "make signoff: FAIL $$(cat $(SO_FAILED))"; exit 1; fi; echo "make signoff: passed"

.PHONY: signoff signoff-scripts signoff-scripts-selftest $(SO_CHECKS) $(addsuffix -broken,$(SO_CHECKS))
