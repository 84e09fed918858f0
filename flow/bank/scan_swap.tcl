source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
flow_load 3_pdn

scan_swap scan_en
global_connect
checks_supplies $flow_build/4_scan_swap

flow_save 4_scan_swap
flow_stage_end scan_swap
