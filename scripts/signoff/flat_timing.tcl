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

# Before the clock trees exist the clocks stay ideal, and no skew can be measured.
# Behind the trees the constraints are read again, so that port delays count
# from the registers' mean clock arrival as sign-off counts them.
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc [setting FLAT_SDC]
  set_propagated_clock [all_clocks]
}
note "session mode $mode corner $corner clocks $clocks"
report_parasitic_annotation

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
