# Runs of the top's testbench in the simulator with checkers bound inside the
# design. Sign-off's bench may not reach inside the design, so the checkers run
# here, in every run that design.json lists.
include tools/sim.mk

BENCH_DIR ?= $(BUILD)/bench
BENCH_CHECKERS := tb/tcc_rmw_checks.sv
BENCH_MODELS := tb/sram/fakeram_256x64.sv tb/sram/fakeram_256x128.sv tb/sram/fakeram7_256x256.sv
BENCH_BROKEN_RUN := +test=workload
bench_design = $(PYTHON) -c 'import json; design = json.load(open("design.json")); print("\n".join($(1)))'

# $(call bench_files,FILELIST,EXTRA): memory models, design, bench, checkers and EXTRA
bench_files = mkdir -p $(dir $(1)) && \
  { printf '%s\n' $(BENCH_MODELS); $(call bench_design,design["files"] + design["bench"]["files"]); printf '%s\n' $(BENCH_CHECKERS) $(2); } > $(1)

# $(call bench_log,DIR): log of the run whose plusargs are in $$args
bench_log = $(1)/$$(printf '%s' "$$args" | sed 's/^+//' | tr -c 'A-Za-z0-9=' '_').log

.PHONY: bench-checks bench-checks-broken

# every run must end in BENCH PASS with no error
bench-checks:
	@$(call bench_files,$(BENCH_DIR)/files.f)
	@$(call bench_design,design["bench"]["plusargs"]) > $(BENCH_DIR)/runs.txt
	@period=$$($(call bench_design,[str(design["clocks"][0]["period_ns"])])); status=0; \
	while read -r args; do \
	  log=$(call bench_log,$(BENCH_DIR)); \
	  $(call run_bench,$(BENCH_DIR)/files.f,tcc_tb,$$args +period_ns=$$period,$$log); code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench-checks $$args: pass"; \
	  else \
	    echo "bench-checks $$args: FAIL, exit $$code, log $$log"; grep -m 5 -i 'error' $$log; status=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

# the checker must be seen to fail: a drain that waits for export room beside a
# clear operation of the store clear
bench-checks-broken:
	@$(call bench_files,$(BENCH_DIR)/broken/files.f,tests/bench/tcc_rmw_clear_room_broken.sv)
	@period=$$($(call bench_design,[str(design["clocks"][0]["period_ns"])])); args="$(BENCH_BROKEN_RUN)"; \
	log=$(call bench_log,$(BENCH_DIR)/broken); \
	$(call run_bench,$(BENCH_DIR)/broken/files.f,tcc_tb,$$args +period_ns=$$period,$$log); code=$$?; \
	grep 'clear_beside_waiting_drain' $$log; \
	if [ $$code -ne 0 ] && grep -q 'clear_beside_waiting_drain' $$log; then \
	  echo "bench-checks-broken: failed as expected, exit $$code"; \
	else \
	  echo "bench-checks-broken: the checker did not fail, exit $$code, log $$log"; exit 1; \
	fi
