# scan insertion by odb, usable at every level

# Swap every flip-flop for its scan twin, keeping its name and connections.
# ASAP7's scan flops have only QN: a flop with Q gets the twin and an inverter
# behind it, so that its readers see the same value.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> size vt]} {
      set twin SDFHx${size}_ASAP7_75t_$vt
      set output QN
    } elseif {[regexp {^DFFLQNx([1-3])_ASAP7_75t_(\w+)$} $name -> size vt]} {
      set twin SDFLx${size}_ASAP7_75t_$vt
      set output QN
    } elseif {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $name -> edge vt]} {
      set twin SDF${edge}x4_ASAP7_75t_$vt
      set output Q
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      error "scan_swap: [$inst getName] is a $name, which has no scan twin"
    } else {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "scan_swap: no master $twin" }

    # note the nets, then replace the cell under the same name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set inst_name [$inst getName]
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    if {$status ne "NONE"} {
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    foreach pin {CLK D} {
      if {[dict exists $nets $pin]} { [$scan findITerm $pin] connect [dict get $nets $pin] }
    }
    [$scan findITerm SE] connect $enable_net
    if {$output eq "QN"} {
      if {[dict exists $nets QN]} { [$scan findITerm QN] connect [dict get $nets QN] }
    } elseif {[dict exists $nets Q]} {
      set inner [odb::dbNet_create $block ${inst_name}_qn]
      [$scan findITerm QN] connect $inner
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${inst_name}_q_inv]
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }
  puts "scan_swap: $swapped flip-flops swapped, $inverted with an inverter for Q"
  return $swapped
}

# The data pin that shifts out of a scan flop, with a net made for it where
# nothing read the flop.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains by location. The flops are parted into as
# many vertical stripes as there are chains, with equal counts. Each chain runs
# up the west half of its stripe and back down the east half, so that it starts
# and ends near the south edge where the scan ports are. No chain may end on a
# flop whose name matches one of avoid_last (first stages of synchronizers).
# Without a list of instances every scan flop is taken; chain n uses the ports
# of index first_port + n.
proc scan_stitch {chains scan_in scan_out {avoid_last {}} {instances {}} {first_port 0}} {
  set block [ord::get_db_block]
  if {![llength $instances]} {
    foreach inst [$block getInsts] {
      if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend instances $inst }
    }
  }
  set flops {}
  foreach inst $instances {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $flops]
  if {$count < $chains} { error "scan_stitch: only $count scan flops for $chains chains" }
  set flops [lsort -integer -index 1 $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # move a synchronizer's first stage away from the end of the chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [scan_matches [[lindex $order $end] getName] $avoid_last]} { incr end -1 }
    if {[scan_matches [[lindex $order $end] getName] $avoid_last]} { error "scan_stitch: chain $chain has only synchronizer flops" }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    scan_connect_chain $order $scan_in $scan_out [expr {$first_port + $chain}]
    lappend lengths [llength $order]
  }
  puts "scan_stitch: $count flops in $chains chains of [join $lengths { }]"
  return $lengths
}

# scan input port to the first flop, each flop to the next, the last to the scan output port
proc scan_connect_chain {order scan_in scan_out port} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "${scan_in}\[$port\]"]
  set out_port [$block findBTerm "${scan_out}\[$port\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: no port for chain $port" }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${scan_in}\[$port\]"]
    $in_port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }
  scan_drive_port $out_port $previous
}

# Stitch chains in a given order: a dict from port index to the names of the
# flops from scan input to scan output, as scan_read_chains gives it. Every scan
# flop of the block must be in exactly one chain. The order is kept as given,
# so a chain that ends on a flop matching avoid_last is an error.
proc scan_stitch_chains {chains scan_in scan_out {avoid_last {}}} {
  set block [ord::get_db_block]
  set chain_of [dict create]
  set lengths {}
  dict for {port names} $chains {
    set order {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        error "scan_stitch: chain $port names $name, which is no scan flop here"
      }
      if {[dict exists $chain_of $name]} {
        error "scan_stitch: $name is in chain [dict get $chain_of $name] and in chain $port"
      }
      dict set chain_of $name $port
      lappend order $inst
    }
    if {![llength $order]} { error "scan_stitch: chain $port is empty" }
    if {[scan_matches [lindex $names end] $avoid_last]} { error "scan_stitch: chain $port ends on [lindex $names end]" }
    lappend lengths [llength $order]
  }

  set missing {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing]} {
    error "scan_stitch: [llength $missing] scan flops are in no chain, such as [lindex $missing 0]"
  }

  dict for {port names} $chains {
    scan_connect_chain [lmap name $names { $block findInst $name }] $scan_in $scan_out $port
  }
  return $lengths
}

# The chains of a stitched layout, read from its DEF: a dict from port index to
# the names of the flops from scan input to scan output, in port order. Only
# chains of flops are read, not those that pass through a partition's pins.
# Each scan input must be driven by the flop before it or by its port, as the
# stitch leaves them: a DEF whose chains repair has buffered is refused.
proc scan_read_chains {def scan_in scan_out} {
  set stream [open $def]
  while {[gets $stream line] >= 0 && ![string match "NETS *" $line]} {}
  set before [dict create]
  set starts [dict create]
  set ends [dict create]
  set statement ""
  while {[gets $stream line] >= 0 && ![string match "END NETS*" $line]} {
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} continue

    # connections stand before the first option of the net
    set options [string first " + " $statement]
    if {$options >= 0} { set statement [string range $statement 0 $options] }
    set driver ""
    set in_port ""
    set out_port ""
    set readers {}
    foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
      if {$inst eq "PIN"} {
        if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus index]} {
          if {$bus eq $scan_in} { set in_port $index }
          if {$bus eq $scan_out} { set out_port $index }
        }
      } elseif {$pin eq "QN"} {
        set driver $inst
      } elseif {$pin eq "SI"} {
        lappend readers $inst
      }
    }
    set statement ""

    foreach reader $readers {
      if {$in_port ne ""} {
        dict set starts $reader $in_port
      } elseif {$driver ne ""} {
        dict set before $reader $driver
      } else {
        error "scan_read_chains: the scan input of $reader in $def is driven by neither a flop nor a port"
      }
    }
    if {$out_port ne "" && $driver ne ""} { dict set ends $out_port $driver }
  }
  close $stream
  if {![dict size $ends]} { error "scan_read_chains: no chain of flops in $def" }

  # from each scan output back to its scan input
  set chains [dict create]
  set count 0
  foreach port [lsort -integer [dict keys $ends]] {
    set flop [dict get $ends $port]
    set order [list $flop]
    while {![dict exists $starts $flop]} {
      if {![dict exists $before $flop]} { error "scan_read_chains: chain $port breaks at $flop in $def" }
      set flop [dict get $before $flop]
      lappend order $flop
      if {[llength $order] > [dict size $before] + 1} { error "scan_read_chains: chain $port loops in $def" }
    }
    if {[dict get $starts $flop] != $port} {
      error "scan_read_chains: ${scan_out}\[$port\] ends the chain from ${scan_in}\[[dict get $starts $flop]\] in $def"
    }
    dict set chains $port [lreverse $order]
    incr count [llength $order]
  }
  set readers [expr {[dict size $before] + [dict size $starts]}]
  if {$count != $readers} { error "scan_read_chains: $readers scan inputs in $def, but $count flops on chains" }
  return $chains
}

proc scan_matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

# An output port that the RTL ties low is moved to the chain's last net; a tie
# cell left without loads goes.
proc scan_drive_port {port net} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}
