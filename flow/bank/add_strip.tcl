source [file dirname [info script]]/../common/setup.tcl
# The first revision's bank from the second revision's final layout (flow/bank/add_strip.py): every
# cell and wire stays, the north pins' nets are routed again to the pins one strip higher, and the
# router's check must then find the layout clean. The result stands for the detailed route, from
# which fill, extraction and the ECO go on as in every bank.
flow_stage_start
set ::clock_tree_built 1
flow_read_libraries
read_def [flow_env BANK_STRIP_DEF]
flow_read_constraints
set_routing_layers -signal $flow_min_layer-$flow_max_layer
set_propagated_clock [all_clocks]
set out $flow_build/9_detail_route
file mkdir $out
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
puts "add_strip: [llength $unrouted] nets without wires"

global_route -allow_congestion
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $out/drc_check.rpt
set violations [flow_route_violations $out/drc_check.rpt]
set still 0
foreach name $unrouted { if {[[$block findNet $name] getWire] eq "NULL"} { incr still } }
puts "add_strip: router violations $violations, $still of those nets still without wires"

# the same checks as after the detailed route of every bank
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "add_strip: antenna violations $antennas"
flow_save 9_detail_route
flow_stage_end add_strip
if {$violations > 0 || $still > 0 || $antennas > 0} {
  error "add_strip: the first revision's bank is not clean: $violations router violations, $still nets without wires, $antennas antenna violations"
}
