source [file dirname [info script]]/settings.tcl
flow_stage_start
top_load_corners 6_cts
top_read_constraints_after_tree

# signal and clock nets on M2 to M7, with M1 for pin access alone; the banks' own M1 to M5 are
# obstructions in their abstract, so the buses over them take M6 and M7
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $flow_build/reports
file mkdir $reports
global_route -congestion_report_file $reports/7_congestion.rpt -verbose

# repair on the global routes, whose routes are then updated for what changed and moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_incremental.rpt
estimate_parasitics -global_routing
set summary [open $reports/7_global_route_summary.txt w]
foreach corner $top_corners {
    puts $summary [format "%s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
close $summary

# detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
# A route that does not close goes on in further calls, each with a seed of its own (the channel
# under the fourth bank, where the bank's bus runs to the export queue, is the crowded place); the
# stage stops where markers remain.
set violations [flow_route_violations $reports/7_route_drc.rpt]
for {set call 1} {$violations > 0 && $call <= 2} {incr call} {
  puts "route: $violations router violations, routed again"
  detailed_route -output_drc $reports/7_route_drc.rpt -or_seed $call -verbose 1
  set violations [flow_route_violations $reports/7_route_drc.rpt]
}
puts "route: $violations router violations"
if {$violations > 0} { error "route: $violations router violations left" }
set antennas [check_antennas -report_file $reports/7_antenna.rpt]
puts "route: $antennas antenna violations"

flow_save 7_route
flow_stage_end route
