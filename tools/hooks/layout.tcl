# steps that use the router's own commands; the flow scripts call these procs

# even out a clock tree on its global-route wires
proc layout_balance_clock_tree {max_slew max_skew} {
  repair_clock_tree -max_slew $max_slew -max_skew $max_skew
}

# even out a routed clock tree on extracted wires
proc layout_balance_routed_clock_tree {max_skew rules drc_report} {
  repair_clock_tree -max_skew $max_skew -judge_by skew -rounds 2 -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}

# repair the last timing misses on the routed database, rerouting what changed
proc layout_repair_routed {rounds setup_margin hold_margin rules {drc_report ""}} {
  set arguments [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin]
  if {$drc_report eq ""} {
    lappend arguments -extract_args [list -ext_model_file $rules]
  } else {
    lappend arguments -extract_args [list -ext_model_file $rules -exact] -repair_args [list -skip_last_gasp] \
      -route_args [list -output_drc $drc_report]
  }
  repair_routed_timing {*}$arguments
}

# stream the database with the cells' layouts merged
proc layout_write_gds {layer_map cell_gds empty_pattern output} {
  write_gds -tech $layer_map -cells $cell_gds -allow_empty $empty_pattern $output
}

# Repair keeps the netlist's logic: sizes, buffers and clones only, no rebuilt cones, swapped pins or
# copied registers, so that two layouts of one netlist compare equal register by register.
proc layout_keep_logic {} {
  set_opt_config -keep_logic 1 -copy_registers off
}
