source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/balance.tcl
source [flow_env FLOW_HOOKS]
flow_stage_start
set ::clock_tree_built 1
flow_load 7_cts
# a bank laid out from the first revision's logic (BANK_FIRST_LOGIC) keeps it: sizes, buffers and clones only
if {[flow_env BANK_KEEP_LOGIC 0]} { layout_keep_logic }
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
set out $flow_build/8_global_route
file mkdir $out
file delete -force $out/congestion_first.rpt $out/congestion.rpt

# route on M2 to M5; overflow is reported and stops the stage below
global_route -allow_congestion -congestion_report_file $out/congestion_first.rpt

# The routed clock wires move the branches behind the clock gates apart:
# even the tree out on them before any data path is repaired.
# Clock edges are held to nine tenths of the constraints' limit here, which leaves room for the
# detours of detailed routing (a net round the tag column's end reached 181 ps routed).
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $out/skew_first.rpt
global_route -start_incremental
repair_clock_slew [expr {0.9 * [clock_slew_limit]}] global_route 1
detailed_placement
estimate_parasitics -global_routing
layout_balance_clock_tree [flow_env BANK_CLOCK_SLEW 45] [flow_env BANK_CLOCK_SKEW 30]
detailed_placement

# The registers at the data ports are timed against the top's registers on the other side, within
# 30 ps at SS and FF, so their leaves are evened out at both corners as well.
estimate_parasitics -global_routing
set boundary [lmap pin [port_register_clock_pins] { get_full_name $pin }]
balance_report "global_route: boundary registers before balance" $boundary $flow_corners
puts "global_route: [balance_clock_leaves $boundary $flow_corners {estimate_parasitics -global_routing} [flow_env BANK_CLOCK_SLEW 45]] leaf changes balance the boundary registers"
balance_report "global_route: boundary registers after balance" $boundary $flow_corners
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $out/skew_balanced.rpt

# repair on global-route wires, then route what moved; the slew margin covers
# the detours that detailed routing adds to long nets
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin [flow_env BANK_SETUP_MARGIN 10]
repair_timing -hold -hold_margin [flow_env BANK_HOLD_MARGIN 5] -max_buffer_percent [flow_env BANK_HOLD_BUFFER_PERCENT 10]
detailed_placement
global_route -end_incremental -allow_congestion

# The new buffers move routes again, mostly around the macro columns: a
# second round for the setup ends that this left behind.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin [flow_env BANK_SETUP_MARGIN 10]
repair_timing -hold -hold_margin 0
detailed_placement

# The report of an incremental route repeats the markers of an earlier route that a later one
# cleared, so they are dropped before the last route.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
check_placement -verbose

# overflow: gcell edges over capacity in the last report
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set stream [open $out/congestion.rpt]
  foreach line [split [read $stream] \n] { if {[string match "violation type:*" $line]} { incr overflow } }
  close $stream
}

estimate_parasitics -global_routing
report_clock_skew -digits 1 > $out/skew.rpt
set summary [open $out/summary.txt w]
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end -digits 1 > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end -digits 1 > $out/hold_$corner.rpt
  puts $summary [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
puts $summary "overflow $overflow"
close $summary
puts "global_route: overflow $overflow"

flow_save 8_global_route
flow_stage_end global_route
if {$overflow > 0 && ![flow_env BANK_ALLOW_OVERFLOW 0]} {
  error "global_route: $overflow gcell edges over capacity"
}
