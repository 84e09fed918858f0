source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
flow_load 5_1_global_place

# The second revision lays out the first revision's netlist, and one set of test patterns serves
# both, so its chains are the first revision's, flop for flop and in the same order.
set first [flow_env FLOW_FIRST_STITCH none]
if {$first ne "none"} {
  set lengths [scan_stitch_chains [scan_read_chains $first scan_in scan_out] scan_in scan_out [flow_env FLOW_SCAN_AVOID_LAST {*.stage1*}]]
  puts "scan_stitch: chains of $first"
} else {
  set lengths [scan_stitch [flow_env BANK_SCAN_CHAINS 8] scan_in scan_out [flow_env FLOW_SCAN_AVOID_LAST {*.stage1*}]]
}

# the stitched design must be fully constrained
checks_constrained $flow_build/5_2_check_setup.rpt

flow_save 5_2_scan_stitch
write_verilog $flow_build/5_2_scan_stitch.v
flow_stage_end scan_stitch
