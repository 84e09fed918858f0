source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/balance.tcl
flow_stage_start

# one corner a session, so that each view keeps its own clock-to-output
set source [flow_env BANK_VIEW_SOURCE]
set spef [flow_env BANK_VIEW_SPEF none]
set ::env(VIEW_NO_DRIVERS) 1
flow_read_libraries
read_db $flow_build/$source.odb

# A routed bank is timed on its extracted wires with the tree propagated, a
# placed one on estimates with an ideal clock.
if {$spef ne "none"} {
  read_spef $spef
  set ::clock_tree_built 1
  flow_read_constraints
  set_propagated_clock [all_clocks]
} else {
  flow_read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name tcc_bank_$flow_corner -cell_name tcc_bank $flow_build/tcc_bank_$flow_corner.lib

# The view gives the tree's latest register, while the top balances the
# registers' mean arrival, and the registers at the ports against its own
# registers across the boundary: both go beside the view.
proc arrival_line {label pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  format "%s %d mean %.1f min %.1f max %.1f" $label [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

set stream [open $flow_build/tcc_bank_$flow_corner.clock w]
if {$spef ne "none"} {
  puts $stream [arrival_line registers [all_registers -clock_pins]]
  puts $stream [arrival_line boundary [port_register_clock_pins]]
} else {
  puts $stream "registers ideal"
}
close $stream

# The registers behind each data port, for the top to bring each of its registers at the port
# within the boundary-skew limit of its partners: for every port the earliest and latest late
# arrival of its registers, from the clock pin, with a sharp edge at the pin and with a 40 ps
# one, between which the top interpolates at the edge that its tree gives the pin.
proc port_partner_pins {port} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [get_property $cell is_clock_gate]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  return $pins
}
set control {^(core_clk|scan_en|test_mode|scan_in|scan_out)(\[|$)}
set partners {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp $control $name]} continue
  set pins [port_partner_pins $port]
  if {$pins ne {}} { lappend partners $name [get_property $port direction] $pins }
}
set edges {0 40}
set table {}
foreach edge $edges {
  if {$spef ne "none"} { set_input_transition $edge [get_ports core_clk] }
  foreach {name direction pins} $partners {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    dict lappend table $name [format "%.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
set stream [open $flow_build/tcc_bank_$flow_corner.ports w]
puts $stream "# port direction, then the earliest and latest register arrival in ps at each pin edge: edges $edges"
foreach {name direction pins} $partners {
  puts $stream "$name $direction [join [dict get $table $name] { }]"
}
close $stream
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1

flow_stage_end views_$flow_corner
