# A flat session reads the top's constraints only, so each partition's constraints on
# its own cells are carried here. Its derates on library cells go on those cells'
# instances inside every copy of the partition, so that the top's own instances keep
# the top's derate. Its global derates must equal the top's, which reach the
# partition's cells too. Anything else that its derates or exceptions name could not
# be carried, so it stops the session.
proc sdc_commands {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set commands {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      set command [string trim $command]
      if {$command ne "" && ![string match "#*" $command]} { lappend commands $command }
      set command ""
    }
  }
  return $commands
}
proc global_derates {commands} {
  set derates {}
  foreach command $commands {
    if {![regexp {^set_timing_derate((?:\s+-\w+)*)\s+([0-9.]+)$} $command -> flags value]} continue
    set sides [lmap side {early late} { if {"-$side" in $flags} { set side } else continue }]
    if {$sides eq ""} { set sides {early late} }
    set types [lmap type {cell_delay net_delay cell_check} { if {"-$type" in $flags} { set type } else continue }]
    if {$types eq ""} { set types {cell_delay net_delay} }
    foreach side $sides { foreach type $types { dict set derates $side/$type $value } }
  }
  return $derates
}
proc level_constraints {top_sdc level_sdcs banks} {
  set top_derates [global_derates [sdc_commands $top_sdc]]
  set carried 0
  foreach path $level_sdcs {
    set commands [sdc_commands $path]
    foreach command $commands {
      set name [regexp -inline {^\S+} $command]
      if {[regexp {\m(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_data_check)\M} $command -> exception]} {
        error "$path: '$exception' would not be carried into the flat session"
      }
      if {$name ne "set_timing_derate" && [string match "*set_timing_derate*" $command]} {
        error "$path: a derate inside '$name' cannot be carried"
      }
    }
    dict for {key value} [global_derates $commands] {
      if {![dict exists $top_derates $key] || [dict get $top_derates $key] != $value} {
        error "$path: global derate $key $value is not the top's"
      }
    }
    foreach command $commands {
      if {![string match "set_timing_derate *" $command] || [dict size [global_derates [list $command]]] > 0} continue
      if {![regexp {^set_timing_derate((?:\s+-\w+)*)\s+([0-9.]+)\s+(\[get_lib_cells\s[^]]*\])$} $command -> flags value objects]} {
        error "$path: '$command' names no library cells alone and cannot be carried"
      }
      if {[catch {uplevel #0 [list subst $objects]} cells] || [llength $cells] == 0} {
        error "$path: '$objects' gives no library cell: $cells"
      }
      foreach cell $cells {
        set name [get_name $cell]
        foreach bank $banks {
          set insts [lsearch -all -inline -glob [lmap inst [get_cells -hierarchical -filter "ref_name == $name"] { get_full_name $inst }] $bank/*]
          if {$insts eq ""} continue
          set_timing_derate {*}$flags $value [get_cells $insts]
          incr carried [llength $insts]
        }
      }
    }
  }
  return $carried
}
