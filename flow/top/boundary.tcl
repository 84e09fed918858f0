# Boundary skew of each top register at a bank's data pins against its partners inside the bank.
#
# The top's balance brings the mean of its boundary registers to the mean of the bank's port
# registers. The bank's port registers spread over 20 to 50 ps, though, early input registers
# and late export registers, and a top register that meets only late partners can then miss the
# skew limit while the means agree. Each bank's view lists, for every data port, the earliest and
# latest arrival of the registers behind it (tcc_bank_CORNER.ports, from the bank's clock pin, at
# a sharp and at a 40 ps edge on the pin). Here each top register at a bank's data pin gets the
# window of clock arrivals that keeps it within the limit of all its partners, at each corner,
# and each leaf whose registers fall outside their windows is moved into them by the balance
# step's own means: a neighbouring size or Vt of its driver, or a delay cell in front of it.

# port -> {direction earliest-sharp latest-sharp earliest-40 latest-40}
proc boundary_port_table {corner} {
  set file [flow_env TOP_BANK_PORTS_$corner none]
  if {$file eq "none"} { error "boundary: no port arrivals of the bank at $corner" }
  set stream [open $file]
  set table [dict create]
  set edges {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^# .*edges ([0-9.]+) ([0-9.]+)$} $line -> low high]} {
      set edges [list $low $high]
      continue
    }
    if {[llength $line] != 6} { error "boundary: unread line in $file: $line" }
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  if {$edges eq {} || [dict size $table] == 0} { error "boundary: $file holds no port arrivals" }
  list $edges $table
}

# the late rising edge at a pin, at one corner
proc boundary_pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {[llength $values] == 0} { error "boundary: no slew read at [get_full_name $pin]: $text" }
  tcl::mathfunc::max {*}$values
}

# the register clock pins on the top's side of one bank data pin, clock gates aside
proc boundary_top_partners {pin} {
  if {[get_property $pin direction] eq "input"} {
    set cells [get_fanin -to $pin -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $pin -endpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq "" || [string match u_bank* $name] || [get_property $cell is_clock_gate]} continue
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate is_register_clock]} { lappend pins [get_full_name $candidate] }
    }
  }
  return $pins
}

# top register clock pin -> {corner {earliest latest}} of its partners' arrivals inside the banks
proc boundary_partner_ranges {corners} {
  set control {/(core_clk|scan_en|test_mode|scan_in|scan_out)(\[|$)}
  set tables [dict create]
  foreach corner $corners { dict set tables $corner [boundary_port_table $corner] }
  set ranges [dict create]
  set unmatched 0
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set clock [get_pins $bank/core_clk]
    set pin_arrival [dict create]
    set pin_share [dict create]
    foreach corner $corners {
      lassign [dict get $tables $corner] edges table
      dict set pin_arrival $corner [balance_arrival $clock $corner]
      lassign $edges low high
      dict set pin_share $corner [expr {([boundary_pin_slew $clock $corner] - $low) / ($high - $low)}]
    }
    foreach pin [get_pins $bank/*] {
      set name [get_full_name $pin]
      if {[regexp $control $name]} continue
      set port [string range $name [string length $bank/] end]
      set partners [boundary_top_partners $pin]
      if {$partners eq {}} continue
      foreach corner $corners {
        set table [lindex [dict get $tables $corner] 1]
        if {![dict exists $table $port]} {
          incr unmatched
          continue
        }
        lassign [dict get $table $port] direction early late early_edge late_edge
        set share [dict get $pin_share $corner]
        set base [dict get $pin_arrival $corner]
        set early [expr {$base + $early + $share * ($early_edge - $early)}]
        set late [expr {$base + $late + $share * ($late_edge - $late)}]
        foreach partner $partners {
          if {[dict exists $ranges $partner $corner]} {
            lassign [dict get $ranges $partner $corner] low high
            set early [expr {min($early, $low)}]
            set late [expr {max($late, $high)}]
          }
          dict set ranges $partner $corner [list $early $late]
        }
      }
    }
  }
  if {$unmatched > 0} { puts "boundary: $unmatched bank pins with top partners have no entry in the port arrivals" }
  return $ranges
}

# For each leaf net of the registers in ranges: {pins {corner {low high}}}, the shift of the
# leaf's registers at each corner that keeps every one of them within limit of its partners.
proc boundary_leaf_windows {ranges corners limit} {
  set leaves [dict create]
  dict for {pin entry} $ranges {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set windows [dict create]
  dict for {net pins} $leaves {
    set window {}
    foreach corner $corners {
      set low -1e9
      set high 1e9
      foreach pin $pins {
        set arrival [balance_arrival [get_pins $pin] $corner]
        lassign [dict get $ranges $pin $corner] early late
        set low [expr {max($low, $late - $limit - $arrival)}]
        set high [expr {min($high, $early + $limit - $arrival)}]
      }
      lappend window $corner [list $low $high]
    }
    dict set windows $net [list $pins $window]
  }
  return $windows
}

# how far the leaf's registers stand outside their window after a change, at the worse corner
proc boundary_leaf_miss {pins window means corners} {
  set miss 0.0
  foreach corner $corners {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [balance_arrival [get_pins $pin] $corner]}] }
    set shift [expr {$sum / [llength $pins] - [dict get $means $corner]}]
    lassign [dict get $window $corner] low high
    set miss [expr {max($miss, $low - $shift, $shift - $high)}]
  }
  return $miss
}

proc boundary_report {label windows corners} {
  set outside 0
  set worst 0.0
  set empty 0
  set least 1e9
  dict for {net entry} $windows {
    lassign $entry pins window
    set miss 0.0
    foreach corner $corners {
      lassign [dict get $window $corner] low high
      if {$low > $high} { incr empty }
      set miss [expr {max($miss, $low, -$high)}]
      set least [expr {min($least, -$low, $high)}]
    }
    if {$miss > 0} {
      incr outside
      set worst [expr {max($worst, $miss)}]
      set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
      set cell [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
      puts [format "%s: leaf %s (%s), %d registers, shift window %s" $label $net $cell [llength $pins] \
        [join [lmap {corner range} $window { format "%s %.1f to %.1f ps" $corner {*}$range }] ", "]]
    }
  }
  puts [format "%s: %d leaves at the banks' data pins, %d outside their window by up to %.1f ps, %d windows empty at a corner, least room %.1f ps" \
    $label [dict size $windows] $outside $worst $empty $least]
}

# Moves each leaf outside its window (narrowed by margin on both sides) into it: the driver's
# neighbouring sizes and Vts first, then a delay cell in front of the driver, each kept only if it
# brings the leaf closer by a picosecond. Returns the number of changes.
proc boundary_balance_leaves {corners limit margin max_slew} {
  set block [ord::get_db_block]
  set ranges [boundary_partner_ranges $corners]
  set windows [boundary_leaf_windows $ranges $corners [expr {$limit - $margin}]]
  boundary_report "boundary: before" $windows $corners
  set swaps 0
  set inserts 0
  dict for {net entry} $windows {
    lassign $entry pins window
    set means {}
    set now 0.0
    foreach corner $corners {
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [balance_arrival [get_pins $pin] $corner]}] }
      lappend means $corner [expr {$sum / [llength $pins]}]
      lassign [dict get $window $corner] low high
      set now [expr {max($now, $low, -$high)}]
    }
    if {$now <= 0} continue
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set master [[$leaf getMaster] getName]
    set slew_now 0.0
    foreach pin $pins { set slew_now [expr {max($slew_now, [get_property [get_pins $pin] slew_max])}] }
    set slew_limit [expr {max($max_slew, $slew_now)}]

    set best $master
    set best_miss $now
    # With TOP_BOUNDARY_EARLIER=1 (on where the banks come from the second revision's layout, run
    # shared_bank), a driver that the earlier balance kept is let go for the swaps and kept again
    # after them; otherwise a kept driver is not swapped.
    set earlier_moves [flow_env TOP_BOUNDARY_EARLIER 0]
    set kept [$leaf isDoNotTouch]
    if {$kept && !$earlier_moves} { set candidates {} } else { set candidates [balance_candidates $master] }
    if {$kept && $earlier_moves} { unset_dont_touch [get_cells [$leaf getName]] }
    foreach candidate $candidates {
      if {[catch {replace_cell [get_cells [$leaf getName]] $candidate}]} break
      set miss [boundary_leaf_miss $pins $window $means $corners]
      set slew 0.0
      foreach pin $pins { set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}] }
      set slew [expr {max($slew, [balance_input_slew $leaf])}]
      if {$miss < $best_miss - 1.0 && $slew <= $slew_limit} {
        set best $candidate
        set best_miss $miss
      }
    }
    if {[[$leaf getMaster] getName] ne $best} { replace_cell [get_cells [$leaf getName]] $best }
    if {$best ne $master} { incr swaps }
    if {$best ne $master || ($kept && $earlier_moves)} { set_dont_touch [get_cells [$leaf getName]] }

    # A leaf that must come earlier than its driver's fastest size brings it is fed one stage up:
    # its driver takes the clock from the net in front of the buffer that feeds it, where the edge
    # passes that buffer's delay sooner. Kept only if it brings the leaf closer by a picosecond with
    # the edges within the limit; a later round puts a delay cell in front where that overshoots.
    set earlier 0
    foreach corner $corners {
      lassign [dict get $window $corner] low high
      if {$high < 0} { set earlier 1 }
    }
    if {$best_miss > 0 && $earlier && $earlier_moves} {
      set input [$leaf findITerm A]
      set feed [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      set parent [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
      set up "NULL"
      if {$parent ne "NULL" && [llength [[$parent getInst] getITerms]] > 0} {
        set parent_input [[$parent getInst] findITerm A]
        if {$parent_input ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
          set up [$parent_input getNet]
        }
      }
      if {$up ne "NULL"} {
        set kept [$leaf isDoNotTouch]
        if {$kept} { unset_dont_touch [get_cells [$leaf getName]] }
        $input disconnect
        $input connect $up
        set miss [boundary_leaf_miss $pins $window $means $corners]
        set slew [balance_input_slew $leaf]
        foreach pin $pins { set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}] }
        if {$miss < $best_miss - 1.0 && $slew <= $slew_limit} {
          puts [format "boundary: leaf %s fed from %s, one stage up: %.1f ps outside, was %.1f" $net [$up getName] $miss $best_miss]
          set best_miss $miss
          incr swaps
        } else {
          $input disconnect
          $input connect $feed
        }
        if {$kept} { set_dont_touch [get_cells [$leaf getName]] }
      }
    }

    # a delay cell in front of the driver where the leaf must come later at one corner and may at
    # the others by at least what the fastest cell adds there
    set later 0
    set room 1
    foreach corner $corners least $::balance_least {
      lassign [dict get $window $corner] low high
      if {$low > 0} { set later 1 }
      if {$high < $least} { set room 0 }
    }
    set later [expr {$later && $room}]
    if {$best_miss > 0 && !$later} {
      puts [format "boundary: leaf %s stays %.1f ps outside, no room for a delay cell" $net $best_miss]
    }
    if {$best_miss > 0 && $later} {
      set input [$leaf findITerm A]
      if {$input eq "NULL"} { set input [$leaf findITerm CLK] }
      if {$input eq "NULL"} continue
      # the net that feeds the driver may keep the edge it has, where that is slower than max_slew
      set feed_limit [expr {max($max_slew, [balance_input_slew $leaf])}]
      # a driver that an earlier step keeps is let go for the insertion and kept again after it
      set kept [$leaf isDoNotTouch]
      if {$kept} { unset_dont_touch [get_cells [$leaf getName]] }
      set failed [catch {insert_buffer -buffer_cell [lindex $::balance_cells 0] \
          -load_pins [list [$leaf getName]/[[$input getMTerm] getName]] -buffer_name boundary_delay \
          -net_name boundary_delay} buffer]
      if {$failed} {
        if {$kept} { set_dont_touch [get_cells [$leaf getName]] }
        puts "boundary: no delay cell in front of [$leaf getName]: $buffer"
        continue
      }
      set name [get_full_name $buffer]
      set cell_best ""
      set cell_miss $best_miss
      foreach candidate $::balance_cells {
        replace_cell [get_cells $name] $candidate
        set miss [boundary_leaf_miss $pins $window $means $corners]
        set slew [balance_input_slew [$block findInst $name]]
        if {$miss < $cell_miss - 1.0 && $slew <= $feed_limit} {
          set cell_best $candidate
          set cell_miss $miss
        }
      }
      if {$cell_best eq ""} {
        puts [format "boundary: leaf %s stays %.1f ps outside, no delay cell brings it closer" $net $best_miss]
        # no delay cell helps: the cell is taken out again and the leaf driver fed as before
        set cell [$block findInst $name]
        set feed [[$cell findITerm A] getNet]
        set fed [[$cell findITerm Y] getNet]
        $input disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $fed
        $input connect $feed
      } else {
        replace_cell [get_cells $name] $cell_best
        set_dont_touch [get_cells $name]
        incr inserts
      }
      if {$kept} { set_dont_touch [get_cells [$leaf getName]] }
    }
  }
  puts "boundary: $swaps leaf drivers swapped, $inserts delay cells"
  boundary_report "boundary: after" [boundary_leaf_windows $ranges $corners [expr {$limit - $margin}]] $corners
  expr {$swaps + $inserts}
}
