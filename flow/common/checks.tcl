# checks that stop a stage

# Every SDC query must find something: a constraint that matches nothing fails
# the read. Queries with -quiet are left alone.
proc checks_strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::checks_loose_$command] ne ""} continue
    rename ::$command ::checks_loose_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      set found [::checks_loose_@COMMAND@ {*}$args]
      if {"-quiet" ni $args && [llength $found] == 0} {
        error "constraints: @COMMAND@ $args matches nothing"
      }
      return $found
    }]
  }
}

# No timing endpoint, port or register may be left unconstrained.
proc checks_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[regexp -line {^Warning.*} $text line]} {
    puts $text
    error "constraints: check_setup is not clean ($line)"
  }
}

# Macros: placed and held, on the manufacturing grid, inside the core, with
# no overlap, in an allowed orientation and below the given edge.
proc checks_macros {orientations top_edge} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed ([$inst getPlacementStatus])" }
    if {[$inst getOrient] ni $orientations} { lappend faults "$name is turned [$inst getOrient]" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box yMax] > $top_edge * $dbu} { lappend faults "$name reaches into the north strip" }
    foreach {other lx ly ux uy} $boxes {
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $faults]} { error "macros: [join $faults {; }]" }
  puts "checks: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin of every instance is on its net, and each supply net is
# one connected grid.
proc checks_supplies {report_prefix} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file ${report_prefix}_$net.rpt} message]} {
      error "supplies: $net grid is broken: $message"
    }
  }
  puts "checks: supply pins connected, grids whole"
}

# No signal pin of the block touches a supply shape on its own layer, or comes
# closer to one than the layer's spacing.
proc checks_pins_clear {} {
  set block [ord::get_db_block]
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        dict lappend supplies [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
  set faults {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {![dict exists $supplies $name]} continue
        set gap [$layer getSpacing]
        foreach shape [dict get $supplies $name] {
          lassign $shape lx ly ux uy net
          if {[$box xMin] - $gap < $ux && $lx < [$box xMax] + $gap && [$box yMin] - $gap < $uy && $ly < [$box yMax] + $gap} {
            lappend faults "[$bterm getName] on $name near $net"
            break
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    error "pins: [llength $faults] signal pins touch a supply, such as [lrange $faults 0 4]"
  }
  puts "checks: $pins signal pin shapes clear of the supplies"
}
