source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_read_libraries
set bank_lef [flow_env HANDOFF_BANK_LEF none]
if {$bank_lef ne "none"} { read_lef $bank_lef }
read_db [flow_env HANDOFF_ODB]

# abstract for the parent's floorplan: pins, supply pins and blockages on the layers the level uses
write_abstract_lef -bloat_occupied_layers [flow_env HANDOFF_OUT]/$flow_design.lef

flow_stage_end abstract_$flow_design
