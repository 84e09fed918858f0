source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load 5_3_place
estimate_parasitics -placement

set out $flow_build/6_timing
file mkdir $out

# paths at the slow corner, functional constraints with scan free
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
report_clock_min_period -scale_port_delays > $out/min_period.rpt

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]

# a first global route for the congestion figure
file delete -force $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set stream [open $out/congestion.rpt]
  foreach line [split [read $stream] \n] { if {[string match "violation type:*" $line]} { incr overflow } }
  close $stream
}

set summary [open $out/summary.txt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary "congested_gcells $overflow"
close $summary

flow_stage_end timing
