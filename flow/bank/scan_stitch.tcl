source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_stage_start
flow_load 5_1_global_place

# A bank laid out from the first revision's final logic (BANK_FIRST_LOGIC) keeps its chains: each
# chain of the first revision's stitched bank (FLOW_FIRST_STITCH) is traced here, flop by flop,
# through the buffers and inverters that repair put on it, and the stage stops where a scan input is
# not fed from the flop before it.
if {[flow_env BANK_KEEP_LOGIC 0]} {
  set block [ord::get_db_block]
  # true when net b is net a or is reached from it through buffers and inverters (the floorplan
  # check, scripts/check_floorplan.tcl, keeps its own such walk, apart from the flow it judges)
  proc reaches {a b} {
    set front [list $a]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        if {$net eq $b} { return 1 }
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          if {![regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]} continue
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
      set front $next
    }
    return 0
  }
  set first [flow_env FLOW_FIRST_STITCH]
  set chains [scan_read_chains $first scan_in scan_out]
  set lengths {}
  set count 0
  dict for {port names} $chains {
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "scan_stitch: $name of chain $port is no cell here" }
      if {![reaches $previous [[$inst findITerm SI] getNet]]} {
        error "scan_stitch: the scan input of $name, in chain $port, is not fed from the flop before it"
      }
      set previous [[$inst findITerm QN] getNet]
    }
    if {![reaches $previous [[$block findBTerm "scan_out\[$port\]"] getNet]]} {
      error "scan_stitch: scan_out\[$port\] is not fed from the last flop of its chain"
    }
    lappend lengths [llength $names]
    incr count [llength $names]
  }
  puts "scan_stitch: chains of $first, traced through repair"
  puts "scan_stitch: $count flops in [dict size $chains] chains of [join $lengths { }]"
} else {
  set lengths [scan_stitch [flow_env BANK_SCAN_CHAINS 8] scan_in scan_out [flow_env FLOW_SCAN_AVOID_LAST {*.stage1*}]]
}

# the stitched design must be fully constrained
checks_constrained $flow_build/5_2_check_setup.rpt

flow_save 5_2_scan_stitch
write_verilog $flow_build/5_2_scan_stitch.v
flow_stage_end scan_stitch
