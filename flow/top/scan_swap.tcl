source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
top_load 3_pdn

scan_swap scan_en
global_connect

flow_save 4_scan_swap
flow_stage_end scan_swap
