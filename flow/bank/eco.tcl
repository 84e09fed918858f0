source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/balance.tcl
source [flow_env FLOW_HOOKS]
flow_stage_start
set ::clock_tree_built 1
flow_load 10_fill
# a bank laid out from the first revision's logic (BANK_FIRST_LOGIC) keeps it: sizes, buffers and clones only
if {[flow_env BANK_KEEP_LOGIC 0]} { layout_keep_logic }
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

# After a repair on the routed bank: fillers back in, supplies connected, the placement checked,
# and the routed metal extracted into the given SPEF, which the timer then reads. Returns its path.
proc eco_refill_and_extract {spef} {
  set fillers {}
  foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  extract_parasitics
  write_spef $spef
  read_spef $spef
  return $spef
}

# A buffer at the end of a long clock wire from a driver that has no larger size (a clock gate
# at ICGx5, say, feeding a copy that the global-route repair put at its far loads) still sees a slow
# edge: the buffer is moved halfway toward the driver, so that the driver and the buffer each drive
# half of the wire. Returns the number moved.
proc move_far_clock_buffers {limit} {
  set moved 0
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [inst_center [$driver getInst]] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} continue
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < [ord::microns_to_dbu 40]} continue
      lassign [$inst getLocation] left bottom
      set x [expr {$left + ($driver_x - $x) / 2}]
      set y [expr {$bottom + ($driver_y - $y) / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "eco: clock buffer %s (%.1f ps at its input, %.1f um from %s) moved halfway toward it" \
        [$inst getName] $slew [ord::dbu_to_microns $distance] [[$driver getInst] getName]]
      incr moved
    }
  }
  return $moved
}

# Clock edges over the constraints' limit on the extracted wires: drivers made larger, far buffers
# moved, and the changed nets routed again. This comes ahead of the timing repair below, which then
# works on the clock as it stays: moving a buffer changes its registers' arrivals.
set spef $flow_build/10_fill.spef
set clock_limit [clock_slew_limit]
set clock_over 0
foreach net [clock_nets] { if {[clock_net_slew $net] > $clock_limit} { incr clock_over } }
puts "eco: $clock_over clock nets over the $clock_limit ps clock slew limit"
if {$clock_over} {
  remove_fillers
  global_route -start_incremental
  repair_clock_slew [expr {0.95 * $clock_limit}] eco
  puts "eco: [move_far_clock_buffers [expr {0.95 * $clock_limit}]] clock buffers moved toward their drivers"
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $out/clock_slew_drc.rpt -verbose 1
  set spef [eco_refill_and_extract $out/eco_clock.spef]
  slack_summary "after clock slew"
}

# Repair on the extracted wires only where an end misses: fillers out, cells
# sized, buffered or moved, the touched nets routed again and extracted, fillers
# back in. A round that makes timing worse is taken back by the router.
set setup_missed [expr {[worst_slack -max] < 0}]
set hold_missed [expr {[worst_slack -min] < 0}]
set rules_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, $rules_missed slew and capacitance violations"
if {$setup_missed || $hold_missed || $rules_missed} {
  remove_fillers
  layout_repair_routed [flow_env BANK_ECO_ROUNDS 3] 0 2 $flow_platform/rcx_patterns.rules
  set spef [eco_refill_and_extract $out/eco.spef]
}
slack_summary after

# the clock edges as they stay
set clock_worst 0.0
foreach net [clock_nets] { set clock_worst [expr {max($clock_worst, [clock_net_slew $net])}] }
puts [format "eco: worst clock slew %.1f ps, limit %s ps" $clock_worst $clock_limit]
set rules_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: after, $rules_missed slew and capacitance violations"

# M4 pads on the SRAM pins
# pdngen draws each M4-to-M5 via's M4 pad over the whole crossing with an SRAM's
# 0.096 um pin. The top's view of the bank does not draw the SRAMs' pins, and
# there a lone pad of that height, an even multiple of M4's minimum width, breaks
# M4.W.3. Each such via is redrawn here with its pad cut to the height of its
# cuts, inside the pin, so that only supply metal changes on the routed bank.
set block [ord::get_db_block]
set trimmed {}
foreach via [$block getVias] {
  set pad ""
  set cut_low ""
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M4"} { set pad $box }
    if {$layer eq "V4"} {
      set cut_low [$box yMin]
      set cut_high [$box yMax]
    }
  }
  if {$pad eq "" || $cut_low eq ""} { continue }
  if {[$pad yMin] >= $cut_low && [$pad yMax] <= $cut_high} { continue }
  set copy [odb::dbVia_create $block [$via getName]_pad]
  foreach box [$via getBoxes] {
    set low [$box yMin]
    set high [$box yMax]
    if {$box eq $pad} {
      set low $cut_low
      set high $cut_high
    }
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] $low [$box xMax] $high
  }
  dict set trimmed [$via getName] $copy
}
set redrawn 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![dict exists $trimmed [$via getName]]} { continue }
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $trimmed [$via getName]] $x $y $shape
      incr redrawn
    }
  }
}
puts "eco: $redrawn M4-to-M5 vias on SRAM pins redrawn with pads of their cuts' height"
if {$redrawn == 0} {
  error "eco: no M4-to-M5 via on an SRAM pin found"
}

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
