source [file dirname [info script]]/../common/setup.tcl
source [flow_env FLOW_HOOKS]
flow_stage_start
set ::clock_tree_built 1
flow_load 10_fill
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
set_extraction_rules_file $flow_platform/rcx_patterns.rules
read_spef $flow_build/10_fill.spef
set out $flow_build/11_eco
file mkdir $out

proc slack_summary {tag} {
  set line $tag
  foreach corner $::flow_corners {
    append line [format " %s setup %.1f ps (tns %.1f) hold %.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts "eco: $line"
}
slack_summary before

# Repair on the extracted wires only where an end misses: fillers out, cells
# sized, buffered or moved, the touched nets routed again and extracted, fillers
# back in. A round that makes timing worse is taken back by the router.
set setup_missed [expr {[worst_slack -max] < 0}]
set hold_missed [expr {[worst_slack -min] < 0}]
set rules_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, $rules_missed slew and capacitance violations"
set spef $flow_build/10_fill.spef
if {$setup_missed || $hold_missed || $rules_missed} {
  remove_fillers
  layout_repair_routed [flow_env BANK_ECO_ROUNDS 3] 0 2 $flow_platform/rcx_patterns.rules
  set fillers {}
  foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  extract_parasitics
  set spef $out/eco.spef
  write_spef $spef
  read_spef $spef
}
slack_summary after
set rules_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: after, $rules_missed slew and capacitance violations"

# final database, netlist and extracted wires
checks_supplies $out/supplies
detailed_route -check_only -output_drc $out/drc.rpt
puts "eco: router violations [flow_route_violations $out/drc.rpt]"
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 50 -format end -digits 1 > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 50 -format end -digits 1 > $out/hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
report_clock_skew -digits 1 > $out/skew.rpt
file copy -force $spef $flow_build/final.spef
# the copy keeps its source's date, which make would take for an old result
file mtime $flow_build/final.spef [clock seconds]
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells {FILLER*} $flow_build/final.v
flow_stage_end eco
