# Balance of the registers at a partition boundary at two corners. The tree builder balances its
# branches at one corner. Branches through clock gates, large buffers and long wires slow down less
# from the fast to the slow corner than branches padded with chains of small buffers, so registers of
# one bus came as groups 20 ps apart at SS and within 4 ps at FF. The leaves of the given registers
# are therefore evened out at both corners together.

# delay cells, from the fastest: large SLVT buffers add least and small RVT ones most (38 ps at SS), and
# the RVT ones slow more from the fast to the slow corner than the LVT and SLVT ones
set balance_cells {
  BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
  BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
# about what the fastest of them adds at SS and FF, less the sharper edge it gives the leaf's driver
set balance_least {10 6}

proc balance_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

# leaf net -> {register clock pins, {corner mean ...}}
proc balance_leaves {names corners} {
  set leaves [dict create]
  foreach name $names {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  set result [dict create]
  dict for {net pins} $leaves {
    set means {}
    foreach corner $corners {
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [balance_arrival [get_pins $pin] $corner]}] }
      lappend means $corner [expr {$sum / [llength $pins]}]
    }
    dict set result $net [list $pins $means]
  }
  return $result
}

proc balance_report {label names corners} {
  set leaves [balance_leaves $names $corners]
  foreach corner $corners {
    set values {}
    dict for {net entry} $leaves { lappend values [dict get [lindex $entry 1] $corner] }
    puts [format "%s: %s %d leaves, means %.1f to %.1f ps" $label $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# buffers that may take a leaf buffer's place: its own size and the next ones, in each Vt
proc balance_candidates {master} {
  if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { return {} }
  set sizes {4f 6f 8 12f 16f 24}
  set index [lsearch $sizes $size]
  if {$index < 0} { return {} }
  set result {}
  foreach other [lrange $sizes [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
    foreach flavor {R L SL} {
      set name BUFx${other}_ASAP7_75t_$flavor
      if {$name ne $master && [[ord::get_db] findMaster $name] ne "NULL"} { lappend result $name }
    }
  }
  return $result
}

# the largest distance of a leaf's mean from the target over the corners, and the slowest edge at its
# registers at the first corner
proc balance_cost {pins corners target} {
  set cost 0.0
  foreach corner $corners {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [balance_arrival [get_pins $pin] $corner]}] }
    set cost [expr {max($cost, abs([dict get $target $corner] - $sum / [llength $pins]))}]
  }
  set slew 0.0
  foreach pin $pins { set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}] }
  list $cost $slew
}

# the slowest edge on the net that feeds a cell, which a larger cell loads more
proc balance_input_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

# The target at each corner is the registers' median leaf mean. A leaf buffer is first swapped for a
# neighbouring size or another Vt, which moves its registers by a few picoseconds either way and the
# corners by different amounts; a leaf still short by more than a delay cell at every corner gets one
# in front of its driver. Swaps that would slow the registers' edges, or those of the net that feeds
# the leaf, past the slew limit (or past what they had, where that was more) are not taken.
# With keep, changed leaves are kept from later steps that even out the tree by skew alone; delay
# cells always are. A shift (corner -> ps) moves the target later than the median, to bring the
# registers to a later partner across the boundary.
proc balance_clock_leaves {names corners estimate max_slew {keep 1} {rounds 4} {tolerance 2.0} {shift {}}} {
  set block [ord::get_db_block]
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [balance_leaves $names $corners]
    set target [dict create]
    foreach corner $corners {
      set values {}
      dict for {net entry} $leaves {
        lassign $entry pins means
        foreach pin $pins { lappend values [dict get $means $corner] }
      }
      set values [lsort -real $values]
      set offset [expr {[dict exists $shift $corner] ? [dict get $shift $corner] : 0.0}]
      dict set target $corner [expr {[lindex $values [expr {([llength $values] - 1) / 2}]] + $offset}]
    }
    set swaps 0
    set inserts 0
    dict for {net entry} $leaves {
      lassign $entry pins means
      set short {}
      set now 0.0
      foreach corner $corners {
        dict set short $corner [expr {[dict get $target $corner] - [dict get $means $corner]}]
        set now [expr {max($now, abs([dict get $short $corner]))}]
      }
      if {$now <= $tolerance} continue
      set driver [[$block findNet $net] getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf [$driver getInst]
      set master [[$leaf getMaster] getName]

      # the best neighbouring size or Vt
      set best $master
      set best_cost $now
      if {[$leaf isDoNotTouch]} continue
      lassign [balance_cost $pins $corners $target] cost slew_now
      set slew_limit [expr {max($max_slew, $slew_now, [balance_input_slew $leaf])}]
      foreach candidate [balance_candidates $master] {
        if {[catch {replace_cell [get_cells [$leaf getName]] $candidate}]} break
        lassign [balance_cost $pins $corners $target] cost slew
        set slew [expr {max($slew, [balance_input_slew $leaf])}]
        if {$cost < $best_cost - 1.0 && $slew <= $slew_limit} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {[[$leaf getMaster] getName] ne $best} { replace_cell [get_cells [$leaf getName]] $best }
      if {$best ne $master} {
        if {$keep} { set_dont_touch [get_cells [$leaf getName]] }
        incr swaps
      }

      # A delay cell where the leaf stays short at every corner by more than the fastest one adds: the
      # cell is put in front of the leaf's driver, and then each kind of delay cell is tried in its place.
      if {$best_cost > $tolerance} {
        set short_all 1
        foreach corner $corners delay $::balance_least {
          set sum 0.0
          foreach pin $pins { set sum [expr {$sum + [balance_arrival [get_pins $pin] $corner]}] }
          if {[dict get $target $corner] - $sum / [llength $pins] < 0.7 * $delay} { set short_all 0 }
        }
        set input [$leaf findITerm A]
        if {$input eq "NULL"} { set input [$leaf findITerm CLK] }
        if {$short_all && $input ne "NULL"} {
          # a driver that an earlier step keeps takes no cell in front of it
          if {[catch {insert_buffer -buffer_cell [lindex $::balance_cells 0] \
              -load_pins [list [$leaf getName]/[[$input getMTerm] getName]] -buffer_name clock_balance \
              -net_name clock_balance} buffer]} continue
          set name [get_full_name $buffer]
          set cell_best ""
          set cell_cost 1e9
          foreach candidate $::balance_cells {
            replace_cell [get_cells $name] $candidate
            lassign [balance_cost $pins $corners $target] cost slew
            set slew [expr {max($slew, [balance_input_slew [[ord::get_db_block] findInst $name]])}]
            if {$cost < $cell_cost && $slew <= $max_slew} {
              set cell_best $candidate
              set cell_cost $cost
            }
          }
          if {$cell_best eq ""} { set cell_best [lindex $::balance_cells 0] }
          replace_cell [get_cells $name] $cell_best
          set_dont_touch [get_cells $name]
          incr inserts
        }
      }
    }
    puts [format "balance: round %d, %d leaves, target %s, %d leaf buffers swapped, %d delay cells" $round \
      [dict size $leaves] [join [lmap {corner value} $target { format "%s %.1f ps" $corner $value }] ", "] $swaps $inserts]
    if {$swaps + $inserts == 0} break
    incr changed [expr {$swaps + $inserts}]
    if {$estimate ne ""} {
      detailed_placement
      {*}$estimate
    }
  }
  return $changed
}

# the clock pins of the registers at a level's data ports and its reset port, whose register stands
# at the boundary too: clock, scan and test ports reach every register and are left out
proc port_register_clock_pins {} {
  set control {^(core_clk|scan_en|test_mode|scan_in|scan_out)(\[|$)}
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp $control [get_full_name $port]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp $control [get_full_name $port]]} { lappend outputs $port }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
  set pins {}
  foreach name [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
    if {$name eq ""} continue
    set cell [get_cells $name]
    if {[get_property $cell is_clock_gate]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# Clock nets whose slowest edge at a load passes the limit. A buffer or clock gate driving such a
# net is made larger in its own Vt. With split, where the largest buffer behind a clock gate is still too slow,
# the wire itself is too long: the loads over the limit go to a copy of the buffer at their
# centroid, on the same parent net, so that they keep their depth in the tree. Split on the routed
# bank, the copies' new wires reached 176 ps and hold missed by 37 ps; split in the main trunk on
# global routes, the port registers moved 30 ps apart. Only the gated branches are split, on global
# routes, where the tree is evened out afterwards.
proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $loads
}

proc clock_net_slew {net} {
  set slew 0.0
  foreach pin [clock_net_loads $net] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
  return $slew
}

proc clock_nets {} {
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    if {[catch {$net getName} name]} { set name [get_full_name $net] }
    set found [[ord::get_db_block] findNet $name]
    if {$found ne "NULL"} { lappend nets $found }
  }
  return $nets
}

# the clock-path slew limit that the constraints set
proc clock_slew_limit {} {
  set stream [open [flow_env FLOW_SDC]]
  set text [read $stream]
  close $stream
  if {![regexp {set_max_transition -clock_path ([0-9.]+)} $text -> limit]} {
    error "clock slew: [flow_env FLOW_SDC] sets no clock-path transition limit"
  }
  return $limit
}

# a net behind a clock gate
proc clock_net_gated {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set driver [[$input getNet] getFirstOutput]
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repair_clock_slew {limit label {split 0} {passes 2}} {
  set block [ord::get_db_block]
  set sizes {4f 6f 8 12f 16f 24}
  set resized 0
  set copied 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach net [clock_nets] {
      set slew [clock_net_slew $net]
      if {$slew <= $limit} continue
      set before $slew
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set kept [$inst isDoNotTouch]
      set buffer [regexp {^BUFx([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]
      if {$buffer} {
        if {$kept} { unset_dont_touch [get_cells [$inst getName]] }
        foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
          replace_cell [get_cells [$inst getName]] BUFx${larger}_ASAP7_75t_$vt
          incr resized
          set slew [clock_net_slew $net]
          if {$slew <= $limit} break
        }
        if {$kept} { set_dont_touch [get_cells [$inst getName]] }
      }
      # a clock gate takes a larger gate of its own Vt
      if {!$buffer && $slew > $limit && [regexp {^ICGx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        if {$kept} { unset_dont_touch [get_cells [$inst getName]] }
        foreach larger {3 4 5} {
          if {$larger <= $size} continue
          replace_cell [get_cells [$inst getName]] ICGx${larger}_ASAP7_75t_$vt
          incr resized
          set slew [clock_net_slew $net]
          if {$slew <= $limit} break
        }
        if {$kept} { set_dont_touch [get_cells [$inst getName]] }
      }
      if {$split && $buffer && $slew > $limit && [clock_net_gated $net]} {
        set far {}
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {[get_property $pin slew_max] <= $limit || [[$iterm getInst] isDoNotTouch]} continue
          lappend far $iterm
          lassign [inst_center [$iterm getInst]] load_x load_y
          incr x $load_x
          incr y $load_y
        }
        if {![llength $far]} continue
        set x [expr {$x / [llength $far]}]
        set y [expr {$y / [llength $far]}]
        set copy [odb::dbInst_create $block [$inst getMaster] clock_slew_[incr copied]_[$inst getName]]
        set copy_net [odb::dbNet_create $block clock_slew_[set copied]_[$net getName]]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach iterm $far {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set slew [clock_net_slew $net]
      }
      puts [format "%s: clock net %s from %.1f to %.1f ps at its loads" $label [$net getName] $before $slew]
      incr changed
    }
    if {!$changed} break
    global_connect
  }
  puts "$label: $resized clock drivers resized and $copied copied for the $limit ps clock slew limit"
  return [expr {$resized + $copied}]
}
