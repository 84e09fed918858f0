source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load 4_scan_swap
set_dont_use $flow_dont_use

set options [flow_env BANK_PLACE_OPTIONS none]
if {$options eq "none"} { set options {} }
global_placement -timing_driven -density [flow_env BANK_PLACE_DENSITY 0.62] -random_seed 1 {*}$options

# legal sites, so that the chains are stitched by true places and the
# checkpoint can be held to the floorplan
detailed_placement
check_placement

flow_save 5_1_global_place
flow_stage_end global_place
