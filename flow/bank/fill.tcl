source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
set ::clock_tree_built 1
flow_load 9_detail_route
set_propagated_clock [all_clocks]
set out $flow_build/10_fill
file mkdir $out

# every gap of every row gets a filler; decaps are left out because they
# carry metal that the routed wires were not kept clear of
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose
checks_supplies $out/supplies

# extracted wires at both corners
set_extraction_rules_file $flow_platform/rcx_patterns.rules
extract_parasitics
write_spef $flow_build/10_fill.spef
read_spef $flow_build/10_fill.spef
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end -digits 1 > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end -digits 1 > $out/hold_$corner.rpt
  puts [format "fill: %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

flow_save 10_fill
flow_stage_end fill
