source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
flow_load 3_pdn

scan_swap scan_en

# The second revision's chains are the first revision's, flop for flop and in the same order. They
# are stitched here, ahead of global placement, so that the placer sees them: stitched behind it,
# on flops placed elsewhere than in the first revision, they overflowed 221 gcell edges.
set first [flow_env FLOW_FIRST_STITCH none]
if {$first ne "none"} {
  set lengths [scan_stitch_chains [scan_read_chains $first scan_in scan_out] scan_in scan_out \
    [flow_env FLOW_SCAN_AVOID_LAST {*.stage1*}]]
  puts "scan_swap: [llength $lengths] chains of $first stitched"
}
global_connect
checks_supplies $flow_build/4_scan_swap

flow_save 4_scan_swap
flow_stage_end scan_swap
