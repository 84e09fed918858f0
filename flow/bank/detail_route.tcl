source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
set ::clock_tree_built 1
flow_load 8_global_route
# a bank laid out from the first revision's logic (BANK_FIRST_LOGIC) keeps it: sizes, buffers and clones only
if {[flow_env BANK_KEEP_LOGIC 0]} { source [flow_env FLOW_HOOKS]; layout_keep_logic }
set_propagated_clock [all_clocks]
set out $flow_build/9_detail_route
file mkdir $out

# No via stands in the narrow gap between two macros of a column: wires that
# drop into it from M5 beside the pin edge break the cut spacing there.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] } }
foreach lower $macros {
  foreach upper $macros {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {$gap <= 0 || $gap > 1000 || [$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax]} continue
    foreach layer {V2 V3 V4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$lower xMin] [expr {[$lower yMax] + $gap / 4}] [$lower xMax] [expr {[$upper yMin] - $gap / 4}]
    }
  }
}

detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $out/drc_check.rpt
set violations [flow_route_violations $out/drc_check.rpt]

# A further call goes on from the wires that stand. The nets at the markers
# lose their wires first, so that the router lays them anew.
proc marker_nets {report} {
  set stream [open $report]
  set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $stream]]]
  close $stream
  set block [ord::get_db_block]
  set found {}
  foreach name $nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend found $net }
  }
  return $found
}
for {set call 0} {$call < 3 && $violations > 0} {incr call} {
  foreach net [marker_nets $out/drc_check.rpt] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $out/drc.rpt -or_seed [expr {$call + 1}] -verbose 1
  detailed_route -check_only -output_drc $out/drc_check.rpt
  set violations [flow_route_violations $out/drc_check.rpt]
}
puts "detail_route: router violations $violations"

# The kit has no antenna rules, so the check must find nothing; it still runs.
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $out/drc.rpt
  set antennas [check_antennas -report_file $out/antenna.rpt]
}
puts "detail_route: antenna violations $antennas"

flow_save 9_detail_route
flow_stage_end detail_route
