source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load 5_3_place
set_dont_use $flow_dont_use
set block [ord::get_db_block]
set out $flow_build/7_cts
file mkdir $out

# Each SRAM clock pin is moved behind a buffer of its own beside the macro.
# The tree builder then takes the buffer for a sink of the register tree and
# counts the time behind it, so the macros are clocked with the registers and
# get no tree of their own.
set clock_net [[$block findBTerm core_clk] getNet]
set macro_buffer [flow_env BANK_MACRO_CLOCK_BUFFER BUFx4f_ASAP7_75t_L]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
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

# Tree at the slow corner: sharp edges for the 60 ps limit at the typical
# corner with room to spare, and skew bounded so that port registers stay
# close to the mean arrival.
set clock_buffers {}
foreach size {4f 6f 8 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_L }
clock_tree_synthesis -buf_list $clock_buffers -max_slew [flow_env BANK_CLOCK_SLEW 45] \
  -max_skew [flow_env BANK_CLOCK_SKEW 30] -apply_ndr none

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
