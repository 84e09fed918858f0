proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set mode [setting SIGNOFF_MODE]
set corner [setting FLAT_CORNER]
set banks [setting FLAT_BANKS]
set clocks [setting FLAT_CLOCKS]
set report [open [setting FLAT_REPORT] w]
proc note {line} {
  puts $::report $line
  puts "flat_timing: $line"
}

set_thread_count [setting FLAT_THREADS]

# design
foreach lib [setting FLAT_LIBS] { read_liberty $lib }
read_verilog [setting FLAT_BANK_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design tcc_top
read_spef [setting FLAT_TOP_SPEF]
foreach bank $banks { read_spef -path $bank [setting FLAT_BANK_SPEF] }
read_sdc [setting FLAT_SDC]

source [file dirname [info script]]/flat_constraints.tcl
proc carry_level_constraints {} {
  if {[catch {level_constraints [setting FLAT_SDC] [setting FLAT_LEVEL_SDCS] $::banks} carried]} {
    note "FAIL $carried"
    exit 1
  }
  note "level_derates instances $carried from [llength [setting FLAT_LEVEL_SDCS]] partition constraints"
}
carry_level_constraints

# Before the clock trees exist the clocks stay ideal, and no skew can be measured.
# Behind the trees the constraints are read again, so that port delays count
# from the registers' mean clock arrival as sign-off counts them.
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc [setting FLAT_SDC]
  carry_level_constraints
  set_propagated_clock [all_clocks]
}
note "session mode $mode corner $corner clocks $clocks"
report_parasitic_annotation

# Derate that each cell with a typical view only carries, read from its clock
# to output arcs as the derated arrival step over the arc's own delay.
foreach cell [setting FLAT_TYPICAL_CELLS] {
  set worst {}
  set count 0
  foreach inst [get_cells -hierarchical -filter "ref_name == $cell"] {
    set clock_pins [lsearch -all -inline -exact -not [lmap pin [get_pins -of_objects $inst] {
      expr {[get_property $pin is_register_clock] ? $pin : ""} }] ""]
    if {[llength $clock_pins] != 1} {
      note "FAIL typical_derate $cell [get_full_name $inst] has [llength $clock_pins] clock pins"
      exit 1
    }
    set clock_pin [lindex $clock_pins 0]
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      foreach edge [get_timing_edges -from $clock_pin -to $out] {
        foreach {side arrival delay} {late arrival_max_rise delay_max_rise early arrival_min_rise delay_min_rise} {
          set arc [get_property $edge $delay]
          if {$arc <= 0} continue
          set factor [expr {([get_property $out $arrival] - [get_property $clock_pin $arrival]) / $arc}]
          if {![dict exists $worst $side] || ($side eq "late" ? $factor < [lindex [dict get $worst $side] 0] : $factor > [lindex [dict get $worst $side] 0])} {
            dict set worst $side [list $factor [get_full_name $out]]
          }
        }
      }
    }
    incr count
  }
  if {$count == 0 || [dict size $worst] != 2} {
    note "FAIL typical_derate $cell: no instance with a clock to output arc"
    exit 1
  }
  note [format "typical_derate %s instances %d late_min %.4f at %s early_max %.4f at %s" $cell $count \
    {*}[dict get $worst late] {*}[dict get $worst early]]
}

# worst paths launched at and captured by those cells
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} { return "none" }
  return [format "%.1f %s %s" {*}$worst]
}
foreach cell [setting FLAT_TYPICAL_CELLS] {
  set insts [get_cells -hierarchical -filter "ref_name == $cell"]
  set clock_pins [get_pins -of_objects $insts -filter "is_register_clock"]
  set data_pins [get_pins -of_objects $insts -filter "direction == input && !is_register_clock"]
  foreach {label delay point pins} [list from_setup max -from $clock_pins from_hold min -from $clock_pins \
      to_setup max -to $data_pins to_hold min -to $data_pins] {
    note "typical_path $cell $label [worst_path -path_delay $delay $point $pins]"
  }
  report_checks -path_delay max -from $clock_pins -format full_clock
  report_checks -path_delay min -from $clock_pins -format full_clock
}

# slack
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
note [format "slack setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -format full_clock
report_checks -path_delay min -group_path_count 3 -format full_clock

# the clock pin of the register that owns a pin
proc clock_pin {pin} {
  set inst [get_property $pin instance]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}
proc arrival {pin} { get_property $pin arrival_max_rise }

if {$clocks ne "propagated"} {
  note "clocks ideal: boundary skew, insertion and clock slew not measured"
  close $report
  exit 0
}

# Registers on both sides of each bank boundary: for every path through the
# bank's ports, the capture clock's arrival less the launch clock's, both late.
# Paths into a clock gate's enable are listed apart and not judged, because the
# gate's clock pin sits upstream of the registers it feeds. Paths from or to a
# port are only counted, since a port budget's reference register is on no path.
proc widen {name skew pair} {
  upvar $name range
  if {$range eq ""} {
    set range [list $skew $pair $skew $pair]
  } elseif {$skew < [lindex $range 0]} {
    set range [lreplace $range 0 1 $skew $pair]
  } elseif {$skew > [lindex $range 2]} {
    set range [lreplace $range 2 3 $skew $pair]
  }
}
proc range_note {label bank direction count range} {
  if {$count == 0} {
    note "$label $bank $direction paths 0"
    return
  }
  note [format "%s %s %s paths %d skew_min %.1f %s skew_max %.1f %s" $label $bank $direction $count {*}$range]
}
foreach bank $banks {
  foreach direction {input output} {
    set ports [get_pins $bank/* -filter "direction == $direction"]
    set ports [lsearch -all -inline -not -glob [lmap pin $ports { get_full_name $pin }] $bank/core_clk]
    set ends [find_timing_paths -through [get_pins $ports] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint]
    set registers {}
    set gates {}
    set register_count 0
    set gate_count 0
    set other_count 0
    foreach end $ends {
      set launch [clock_pin [get_property $end startpoint]]
      set capture [get_property $end endpoint_clock_pin]
      if {$launch eq "" || $capture eq "" || ![$end is_check]} {
        incr other_count
        continue
      }
      set skew [expr {[arrival $capture] - [arrival $launch]}]
      set pair "[get_full_name $launch] [get_full_name $capture]"
      if {[get_property [get_property [get_property $end endpoint] instance] is_clock_gate]} {
        widen gates $skew $pair
        incr gate_count
      } elseif {[get_property $capture is_register_clock]} {
        widen registers $skew $pair
        incr register_count
      } else {
        incr other_count
      }
    }
    range_note boundary $bank $direction $register_count $registers
    range_note clock_gates $bank $direction $gate_count $gates
    if {$other_count > 0} { note "other_ends $bank $direction paths $other_count" }
  }
}

# Insertion across the levels: the top's arrival at each bank's clock pin plus
# the bank's own insertion, against the top's own registers.
proc stats {pins} {
  set values [lmap pin $pins { arrival $pin }]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [llength $values] [expr {$sum / max(1, [llength $values])}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set core_clock_pins [all_registers -clock_pins -clock core_clk]
set top_pins {}
foreach pin $core_clock_pins {
  set name [get_full_name $pin]
  set inside 0
  foreach bank $banks { if {[string match $bank/* $name]} { set inside 1 } }
  if {!$inside} { lappend top_pins $pin }
}
lassign [stats $top_pins] count top_mean top_min top_max
note [format "top_registers count %d mean %.1f min %.1f max %.1f" $count $top_mean $top_min $top_max]
foreach bank $banks {
  set pin_arrival [arrival [get_pins $bank/core_clk]]
  set bank_pins [lsearch -all -inline -glob [lmap pin $core_clock_pins { get_full_name $pin }] $bank/*]
  lassign [stats [get_pins $bank_pins]] count mean low high
  note [format "level %s pin %.1f insertion %.1f count %d min %.1f max %.1f against_top %.1f" \
    $bank $pin_arrival [expr {$mean - $pin_arrival}] $count $low $high [expr {$mean - $top_mean}]]
}

# slew at every pin of each clock tree: drivers, gates, muxes and clock pins
set worst {0 none}
set counted 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    incr counted
  }
}
note [format "clock_slew pins %d max %.1f at %s" $counted {*}$worst]

close $report
puts "flat_timing: done"
