source [file dirname [info script]]/settings.tcl
flow_stage_start
top_load 5_2_scan_stitch

set_routing_layers -signal $flow_min_layer-$flow_max_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# a buffer on every port, which sign-off asks for, then the design rules, which also build the trees
# of scan_en and the resets
buffer_ports
repair_design
detailed_placement

# setup at the slow corner, then hold on the scan paths
estimate_parasitics -placement
# setup is repaired 30 ps past zero, for what the clock tree and routing will take back
repair_timing -setup -setup_margin 30 -skip_last_gasp
repair_timing -hold -hold_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $flow_build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_place_electrical.rpt

# the top's own cells and their utilization over the core less the blocks and macros
set block [ord::get_db_block]
set cells 0
set taps 0
set registers 0
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set blocked_area [expr {$blocked_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    incr cells
    if {[string match SDF* [$master getName]]} { incr registers }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $reports/5_3_place_summary.txt w]
puts $summary [format "cells %d (registers %d) and %d taps, cell area %.1f um2, utilization %.1f%% of %.1f um2" \
    $cells $registers $taps $cell_area [expr {100.0 * $cell_area / ($core_area - $blocked_area)}] [expr {$core_area - $blocked_area}]]
foreach clock {core_clk apb_clk} {
    set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set worst [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    puts $summary "$clock worst setup slack $worst ps"
}
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary

flow_save 5_3_place
write_verilog $flow_build/5_3_place.v
flow_stage_end detail_place
