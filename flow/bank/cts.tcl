source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load 5_3_place
# a bank laid out from the first revision's logic (BANK_FIRST_LOGIC) keeps it: sizes, buffers and clones only
if {[flow_env BANK_KEEP_LOGIC 0]} { source [flow_env FLOW_HOOKS]; layout_keep_logic }
set_dont_use $flow_dont_use
set block [ord::get_db_block]
set out $flow_build/7_cts
file mkdir $out

# Each SRAM clock pin is moved behind a buffer of its own beside the macro.
# The tree builder then takes the buffer for a sink of the register tree and
# counts the time behind it, so the macros are clocked with the registers and
# get no tree of their own.
set clock_net [[$block findBTerm core_clk] getNet]
# A bank derived from the first revision's final layout (BANK_FIRST_TREE) has the first revision's
# tree, its macro and channel buffers included, at derived places: nothing is built here.
set derived_tree [flow_env BANK_FIRST_TREE 0]
set macro_buffer [flow_env BANK_MACRO_CLOCK_BUFFER BUFx4f_ASAP7_75t_L]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {$derived_tree || ![[[$iterm getInst] getMaster] isBlock]} continue
  lappend macro_pins $iterm
  set name clkbuf_[string map {. _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}
global_connect
detailed_placement
puts "cts: [llength $macro_pins] macro clock pins behind buffers of their own"

# M1 to M4 are closed over the tag column and M5 runs only north-south, so a
# clock net joining both channels is routed round the column's end, several
# times the straight length the tree builder balances with. Each clock net
# with sinks in both channels therefore hands the sinks of the channel that
# its driver does not stand in to a buffer at that channel's mouth, from which
# the tree is built up the channel alone.
set tag_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {$tag_box eq ""} { set tag_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]; continue }
  lassign $tag_box x0 y0 x1 y1
  set tag_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $tag_box tag_x0 tag_y0 tag_x1 tag_y1
proc channel_side {x y} {
  if {$y <= $::tag_y0 || $y >= $::tag_y1} { return open }
  if {$x < $::tag_x0} { return west }
  if {$x > $::tag_x1} { return east }
  return column
}

set clock_sources [list $clock_net]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend clock_sources [$iterm getNet] }
  }
}
set channel_buffer [flow_env BANK_CHANNEL_CLOCK_BUFFER BUFx4f_ASAP7_75t_L]
set channel_buffers {}
if {$derived_tree} { set clock_sources {} }
foreach net $clock_sources {
  set driver_side open
  set driver_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set box [[$iterm getInst] getBBox]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver_side [channel_side [expr {([$box xMin] + [$box xMax]) / 2}] $driver_y]
  }
  set sinks [dict create west {} east {}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    set side [channel_side $x $y]
    if {$side in {west east}} { dict lappend sinks $side [list $iterm $y] }
  }
  if {[llength [dict get $sinks west]] == 0 || [llength [dict get $sinks east]] == 0} continue

  foreach side {west east} {
    if {$side eq $driver_side} continue
    set mean_y 0
    foreach sink [dict get $sinks $side] { set mean_y [expr {$mean_y + [lindex $sink 1]}] }
    set mean_y [expr {$mean_y / [llength [dict get $sinks $side]]}]
    if {$driver_side eq "open"} { set from_y $driver_y } else { set from_y $mean_y }
    if {($from_y - $tag_y0) + ($mean_y - $tag_y0) <= ($tag_y1 - $from_y) + ($tag_y1 - $mean_y)} {
      set y [expr {$tag_y0 - 1500}]
    } else {
      set y [expr {$tag_y1 + 1500}]
    }
    set x [expr {$side eq "west" ? $tag_x0 - 4000 : $tag_x1 + 4000}]
    set name clkchannel_[llength $channel_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $channel_buffer] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set channel_net [odb::dbNet_create $block ${name}_clk]
    $channel_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $channel_net
    foreach sink [dict get $sinks $side] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $channel_net
    }
    lappend channel_buffers $name
  }
}
global_connect
detailed_placement
# kept, so that the tree builder neither removes them nor copies the gates above
foreach name $channel_buffers { set_dont_touch $name }
puts "cts: [llength $channel_buffers] buffers at the channel mouths for clock nets across the tag column"

# Tree at the slow corner: sharp edges for the 60 ps limit at the typical
# corner with room to spare, and skew bounded so that port registers stay
# close to the mean arrival.
set clock_buffers {}
foreach size {4f 6f 8 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_L }
if {$derived_tree} {
  set clock_count 0
  foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { incr clock_count } }
  puts "cts: the first revision's tree kept, $clock_count clock nets"
} else {
  clock_tree_synthesis -buf_list $clock_buffers -max_slew [flow_env BANK_CLOCK_SLEW 45] \
    -max_skew [flow_env BANK_CLOCK_SKEW 30] -apply_ndr none
}

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $out/latency_before_balance.rpt

report_clock_skew -digits 1 > $out/skew_before_repair.rpt

# setup at the slow corner, hold at both with margin for the SRAMs' inputs
repair_timing -setup -setup_margin [flow_env BANK_SETUP_MARGIN 10]
repair_timing -hold -hold_margin [flow_env BANK_HOLD_MARGIN 5]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt
foreach iterm $macro_pins {
  foreach corner $flow_corners {
    report_arrival -scene $corner [[$iterm getInst] getName]/[[$iterm getMTerm] getName] >> $out/latency.rpt
  }
}
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 > $out/hold_$corner.rpt
  puts [format "cts: %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

flow_save 7_cts
write_verilog $flow_build/7_cts.v
flow_stage_end cts
