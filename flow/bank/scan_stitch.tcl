source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
flow_load 5_1_global_place

# The second revision's chains were stitched before placement (scan_swap.tcl).
set first [flow_env FLOW_FIRST_STITCH none]
if {$first ne "none"} {
  set lengths [lmap {port names} [scan_read_chains $flow_build/4_scan_swap.def scan_in scan_out] { llength $names }]
  puts "scan_stitch: chains of $first"
  puts "scan_stitch: [tcl::mathop::+ {*}$lengths] flops in [llength $lengths] chains of [join $lengths { }]"
} else {
  set lengths [scan_stitch [flow_env BANK_SCAN_CHAINS 8] scan_in scan_out [flow_env FLOW_SCAN_AVOID_LAST {*.stage1*}]]
}

# the stitched design must be fully constrained
checks_constrained $flow_build/5_2_check_setup.rpt

flow_save 5_2_scan_stitch
write_verilog $flow_build/5_2_scan_stitch.v
flow_stage_end scan_stitch
