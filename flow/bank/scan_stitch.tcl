source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
flow_load 5_1_global_place

# A bank laid out from the first revision's final logic (BANK_FIRST_LOGIC) keeps its chains.
if {[flow_env BANK_KEEP_LOGIC 0]} {
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set si [[$inst getMaster] findMTerm SI]
    if {$si ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} { incr flops }
  }
  puts "scan_stitch: $flops flops in the first revision's chains, kept"
} else {
  set lengths [scan_stitch [flow_env BANK_SCAN_CHAINS 8] scan_in scan_out [flow_env FLOW_SCAN_AVOID_LAST {*.stage1*}]]
}

# the stitched design must be fully constrained
checks_constrained $flow_build/5_2_check_setup.rpt

flow_save 5_2_scan_stitch
write_verilog $flow_build/5_2_scan_stitch.v
flow_stage_end scan_stitch
