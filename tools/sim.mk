# Commands of the simulator for the project's own checks and sign-off scripts. SIM_TOOL
# comes from tools.mk.

# $(call run_four_state,FILELIST,TOP,LOG): four-state run from an unknown
# start, with the cells' timing off; exits non-zero on an error of the bench
run_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 > $(3) 2>&1

# $(call run_bench,FILELIST,TOP,PLUSARGS,LOG): RTL run of a testbench; exits
# non-zero on an error or a failed assertion
run_bench = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 4 --build-threads 4 $(3) > $(4) 2>&1
