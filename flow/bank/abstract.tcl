source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load [flow_env BANK_VIEW_SOURCE 5_3_place]

# abstract for the top's floorplan: pins, supply pins and blockages on M1 to M5
write_abstract_lef -bloat_occupied_layers $flow_build/tcc_bank.lef

flow_stage_end abstract
