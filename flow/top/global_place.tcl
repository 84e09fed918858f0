source [file dirname [info script]]/settings.tcl
flow_stage_start
top_load 4_scan_swap

set_routing_layers -signal $flow_min_layer-$flow_max_layer
set_wire_rc -clock -layer M5

# the top's cells are few against its free area: a moderate density keeps each unit together near its pins
global_placement -timing_driven -density [flow_env TOP_PLACE_DENSITY 0.55] -pad_left 1 -pad_right 1

flow_save 5_1_global_place
flow_stage_end global_place
