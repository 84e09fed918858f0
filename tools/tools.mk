# Commands of the synthesis, layout, simulation and equivalence tools. The rest
# of the build calls these macros only.

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# $(call run_synthesis,LOG): synthesis by tools/synth.tcl, settings in SYNTH_* of the environment
run_synthesis = $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl > $(1) 2>&1

# $(call run_layout,SCRIPT,LOG): one layout stage script
run_layout = env FLOW_HOOKS=$(abspath $(TOOLS_DIR)hooks/layout.tcl) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
LAYOUT_HOOKS := $(TOOLS_DIR)hooks/layout.tcl

# $(call run_reference,TOP,LIBS,SOURCES,OUT,LOG): word-level reference of the RTL without its scan outputs
run_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) --remove-port scan_out -o $(4) $(3) > $(5) 2>&1

# $(call run_equivalence,DIR,LOG,PREFIX): the job in DIR/job.yaml, run from DIR, whose inputs lie in DIR/in
run_equivalence = cd $(1) && $(3) $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1

# The bank's queues read past the end of rings whose depth is no power of
# two, which the reference writes as x: such an x may then take any value.
EQUIV_GOLDEN_X ?= dont_care

# $(call equivalence_job,TOP,LIBS,CLOCK,SECONDS): the job file's text for printf
equivalence_job = input_paths:\n  - [\047in/reference.v\047, \047in/reference.v.boxes\047]\n  - [\047in/netlist.v\047, \047in/reference.v.boxes\047]\nverilog_design1_top: \047$(1)\047\nverilog_design2_top: \047$(1)\047\nliberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,\047%\047,$(strip $(2))))]\nmode: replace\ngolden_x: $(EQUIV_GOLDEN_X)\ncoarse_cells: true\nclock: [\047$(3)\047]\nconstants: {scan_en: 0}\nhints: [\047in/stages\047]\nthreads: $(THREADS)\nbudget_wall_s: $(4)\nreport_json: report.json\n

comma := ,
empty :=
space := $(empty) $(empty)

# $(call tool_versions): one line per tool
tool_versions = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do echo "$$tool: $$($$tool --version 2>&1 | head -1)"; done
