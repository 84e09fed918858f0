# Clock arrivals of the registers on both sides of each bank boundary, in the
# flat design (the top with every bank copy and its parasitics), for one mode
# and corner. A diagnostic for the boundary-skew item of the flat timing check:
# it judges nothing. Loads the design as scripts/signoff/flat_timing.tcl does.
#
# Output (BOUNDARY_REPORT): one line per register clock pin
#   register SIDE BANK DIRECTION PIN ARRIVAL_PS LEAF_NET
# where SIDE is top or bank, DIRECTION is the bank port's direction that the
# register's path crosses and LEAF_NET the net on its clock pin; then the full clock paths of the pair
# with the smallest and the largest skew for each bank and direction. Every
# register-to-register path through the ports is listed as
#   path BANK DIRECTION LAUNCH_CLOCK_PIN CAPTURE_CLOCK_PIN SKEW_PS SLACK_PS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "boundary_clocks: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}
set banks [setting FLAT_BANKS]
set report [open [setting BOUNDARY_REPORT] w]
set_thread_count [setting FLAT_THREADS]

foreach lib [setting FLAT_LIBS] { read_liberty $lib }
read_verilog [setting FLAT_BANK_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design tcc_top
read_spef [setting FLAT_TOP_SPEF]
foreach bank $banks { read_spef -path $bank [setting FLAT_BANK_SPEF] }
source [file dirname [info script]]/../signoff/flat_constraints.tcl
proc read_constraints {} {
  read_sdc [setting FLAT_SDC]
  if {[catch {level_constraints [setting FLAT_SDC] [setting FLAT_LEVEL_SDCS] $::banks} message]} {
    puts "boundary_clocks: FAIL $message"
    exit 1
  }
}
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc clock_pin {inst} {
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}
set worst {}
foreach bank $banks {
  foreach direction {input output} {
    set ports [get_pins $bank/* -filter "direction == $direction"]
    set ports [lsearch -all -inline -not -regexp [lmap pin $ports { get_full_name $pin }] \
      {/(core_clk|core_rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)}]
    if {$direction eq "input"} {
      set top_cells [get_fanin -to [get_pins $ports] -startpoints_only -only_cells]
      set bank_cells [get_fanout -from [get_pins $ports] -endpoints_only -only_cells]
    } else {
      set bank_cells [get_fanin -to [get_pins $ports] -startpoints_only -only_cells]
      set top_cells [get_fanout -from [get_pins $ports] -endpoints_only -only_cells]
    }
    foreach side {top bank} cells [list $top_cells $bank_cells] {
      foreach cell $cells {
        if {[get_property $cell is_clock_gate]} continue
        set pin [clock_pin $cell]
        if {$pin eq ""} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        puts $report [format "register %s %s %s %s %.1f %s" $side $bank $direction [get_full_name $pin] \
          [expr {[get_property $pin arrival_max_rise]}] $net]
      }
    }
    # the pairs of smallest and largest skew, with their clock paths
    set ends [find_timing_paths -through [get_pins $ports] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint]
    set low ""; set high ""
    foreach end $ends {
      set launch [clock_pin [get_property [get_property $end startpoint] instance]]
      set capture [get_property $end endpoint_clock_pin]
      if {$launch eq "" || $capture eq "" || ![$end is_check]} continue
      if {[get_property [get_property [get_property $end endpoint] instance] is_clock_gate]} continue
      set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
      puts $report [format "path %s %s %s %s %.1f %s" $bank $direction [get_full_name $launch] [get_full_name $capture] $skew \
        [get_property $end slack]]
      if {$low eq "" || $skew < [lindex $low 0]} { set low [list $skew $end] }
      if {$high eq "" || $skew > [lindex $high 0]} { set high [list $skew $end] }
    }
    foreach {label pick} [list smallest $low largest $high] {
      if {$pick eq ""} continue
      lassign $pick skew end
      puts $report [format "pair %s %s %s %.1f" $label $bank $direction $skew]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      with_output_to_variable text [list report_checks -from [get_pins $from] -to [get_pins $to] \
        -path_delay max -format full_clock_expanded -digits 1]
      puts $report $text
    }
  }
}
close $report
puts "boundary_clocks: done"
