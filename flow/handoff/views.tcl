source [file dirname [info script]]/../common/setup.tcl
flow_stage_start

# one corner a session, so that each view keeps its own clock-to-output
flow_read_libraries
set bank_lef [flow_env HANDOFF_BANK_LEF none]
if {$bank_lef ne "none"} {
    read_lef $bank_lef
    read_liberty [flow_env HANDOFF_BANK_LIB]
}
read_db [flow_env HANDOFF_ODB]
read_spef [flow_env HANDOFF_SPEF]

# The functional constraints as sign-off reads them, on the built tree, without their driving
# cells: a driver on the clock port would be counted into every arc of the view.
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${flow_design}_$flow_corner -cell_name $flow_design [flow_env HANDOFF_OUT]/${flow_design}_$flow_corner.lib

flow_stage_end views_${flow_design}_$flow_corner
