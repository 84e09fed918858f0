source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
flow_load 3_pdn

# A bank laid out from the first revision's final logic (BANK_FIRST_LOGIC) is scanned and
# stitched already: nothing is swapped there.
set swapped [scan_swap scan_en]
if {[flow_env BANK_KEEP_LOGIC 0] && $swapped != 0} {
  error "scan_swap: $swapped flip-flops swapped in the first revision's scanned netlist"
}
global_connect
checks_supplies $flow_build/4_scan_swap

flow_save 4_scan_swap
flow_stage_end scan_swap
