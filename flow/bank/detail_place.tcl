source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load 5_2_scan_stitch
# a bank laid out from the first revision's logic (BANK_FIRST_LOGIC) keeps it: sizes, buffers and clones only
if {[flow_env BANK_KEEP_LOGIC 0]} { source [flow_env FLOW_HOOKS]; layout_keep_logic }
set_dont_use $flow_dont_use
estimate_parasitics -placement

# a buffer at every port that switches, then the design rules, which also
# build the buffer tree of scan_en
# (a netlist that keeps the first revision's buffers has its port buffers already)
if {![flow_env BANK_FIRST_BUFFERS 0]} { buffer_ports -inputs -outputs }
repair_design
detailed_placement

# setup at the slow corner, then hold on the scan paths
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose

flow_save 5_3_place
write_verilog $flow_build/5_3_place.v
flow_stage_end detail_place
