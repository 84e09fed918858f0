# floorplan and scan targets of a placed bank

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { puts "check_floorplan: FAIL $name is not set"; exit 1 }
  return $default
}

set failures 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "check_floorplan: ok   $item: $detail"
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr ::failures
  }
}

foreach lef [setting CHECK_LEFS] { read_lef $lef }
read_def [setting CHECK_DEF]
set stream [open [setting CHECK_SETTINGS]]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} { set target([lindex $line 0]) [lindex $line 1] }
}
close $stream
foreach key {revision utilization utilization_min utilization_max channel_max halo_x halo_y strip_edge max_layer} {
  if {![info exists target($key)]} { puts "check_floorplan: FAIL settings lack $key"; exit 1 }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set core [$block getCoreArea]
set die [$block getDieArea]

# macros by their place in the plan
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macro {name} {
  foreach inst $::macros { if {[string match "*u_$name*" [$inst getName]]} { return $inst } }
  return ""
}
set plan {rec0a MY west rec0b MY west rec1a R0 east rec1b R0 east tag0 R0 middle tag1 MY middle}
set found 0
foreach {name orient column} $plan {
  set inst [macro $name]
  if {$inst eq ""} { verdict "macro $name" 0 "missing"; continue }
  incr found
  verdict "orientation $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"
  set box [$inst getBBox]
  verdict "north strip $name" [expr {[um [$box yMax]] <= $target(strip_edge) + 1e-6}] \
    [format "top at %.3f um, strip from %.3f um" [um [$box yMax]] $target(strip_edge)]
  # A record column stands at the core's edge, moved inward by less than one
  # joint period of the M3 and M5 tracks (0.144 um) to put its pins on them.
  switch $column {
    west {
      set inset [um [expr {[$box xMin] - [$core xMin]}]]
      verdict "column $name" [expr {$inset >= 0 && $inset < 0.144}] [format "west edge %.3f um inside the core's" $inset]
    }
    east {
      set inset [um [expr {[$core xMax] - [$box xMax]}]]
      verdict "column $name" [expr {$inset >= 0 && $inset < 0.144}] [format "east edge %.3f um inside the core's" $inset]
    }
  }
}
verdict "macro count" [expr {[llength $macros] == 6 && $found == 6}] "[llength $macros] macros"

# tag column: foot above the south edge, channels no wider than planned
set tag0 [macro tag0]
set tag1 [macro tag1]
set rec0 [macro rec0a]
set rec1 [macro rec1a]
if {$tag0 ne "" && $tag1 ne "" && $rec0 ne "" && $rec1 ne ""} {
  set foot [um [expr {min([[$tag0 getBBox] yMin], [[$tag1 getBBox] yMin]) - [$core yMin]}]]
  verdict "tag foot" [expr {$foot >= 20.0 && $foot <= 30.0}] [format "%.3f um above the south edge" $foot]
  set west_channel [um [expr {[[$tag0 getBBox] xMin] - [[$rec0 getBBox] xMax]}]]
  set east_channel [um [expr {[[$rec1 getBBox] xMin] - [[$tag0 getBBox] xMax]}]]
  foreach {side width} [list west $west_channel east $east_channel] {
    verdict "channel $side" [expr {$width > 0 && $width <= $target(channel_max) + 1e-6}] [format "%.3f um, at most %.1f" $width $target(channel_max)]
  }
}

# keep-outs: no cell within the halo of a macro
set intruders {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[regexp {^(FILLER|DECAP)} [$master getName]] || [regexp {^(clkbuf|clkload|cts)} [$inst getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set hx [expr {round($target(halo_x) * $dbu)}]
    set hy [expr {round($target(halo_y) * $dbu)}]
    if {[$box xMin] < [$keep xMax] + $hx && [$box xMax] > [$keep xMin] - $hx &&
        [$box yMin] < [$keep yMax] + $hy && [$box yMax] > [$keep yMin] - $hy} {
      lappend intruders [$inst getName]
    }
  }
}
verdict "halos" [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro's halo [lrange $intruders 0 2]"

# utilization: cell area over the core less the macros, within the window
# that the floorplan's rounding to whole rows leaves
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
verdict "utilization" [expr {$utilization >= $target(utilization_min) && $utilization <= $target(utilization_max)}] \
  [format "%.2f%% of %.1f um2, from %.2f%% to %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {$core_area - $macro_area}] \
    [expr {100 * $target(utilization_min)}] [expr {100 * $target(utilization_max)}] [expr {100 * $target(utilization)}]]

# The second revision's strip: the fewest whole rows that bring the first
# revision's placed cell area, less the margin, to the target.
if {$target(revision) == 2} {
  foreach key {first_die_height first_cell_area first_free_area strip_margin row_height} {
    if {![info exists target($key)]} { puts "check_floorplan: FAIL settings lack $key"; exit 1 }
  }
  set row_area [expr {[um [$core dx]] * $target(row_height)}]
  set kept [expr {$target(first_cell_area) * (1 - $target(strip_margin)) / $target(utilization)}]
  set needed [expr {int(ceil(($target(first_free_area) - $kept) / $row_area - 1e-9))}]
  set rows [expr {($target(first_die_height) - [um [$die dy]]) / $target(row_height)}]
  verdict "strip" [expr {abs($rows - $needed) < 1e-6}] \
    [format "%.2f rows, %d needed for %.1f um2 of cells in %.1f um2 (first revision), less %.1f%%" \
      $rows $needed $target(first_cell_area) $target(first_free_area) [expr {100 * $target(strip_margin)}]]
}

# pins: sides and layers
set layer_max [[[ord::get_db_tech] findLayer $target(max_layer)] getRoutingLevel]
verdict "routing layer setting" [expr {$target(max_layer) eq "M5"}] "top signal layer $target(max_layer)"
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend misplaced "$name unplaced"; continue }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $layer_max} { lappend high $name }
  set side other
  if {[$box yMax] >= [$die yMax]} { set side north } elseif {[$box yMin] <= [$die yMin]} { set side south }
  set want other
  foreach pattern [setting CHECK_NORTH] { if {[string match $pattern $name]} { set want north } }
  foreach pattern [setting CHECK_SOUTH] { if {[string match $pattern $name]} { set want south } }
  if {$side ne $want} { lappend misplaced "$name on $side, planned $want" }
  if {$side eq "other" && [um [$box yMax]] > $target(strip_edge)} { lappend misplaced "$name above the strip edge" }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 2]"
verdict "pin layers" [expr {[llength $high] == 0}] "[llength $high] pins above $target(max_layer)"

# supply wiring on the allowed layers only
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_max} { incr high_wires }
    }
  }
}
verdict "grid layers" [expr {$high_wires == 0}] "$high_wires supply shapes above $target(max_layer)"

# scan chains: follow each from its input port through the SI pins
set chains [setting CHECK_CHAINS]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
# whether a net reaches another through buffers and inverters alone
proc scan_reaches {net target} {
  set nets [list $net]
  for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
    set further {}
    foreach net $nets {
      if {$net eq $target} { return 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return 0
}

# the flop whose SI the net reaches, through buffers and inverters that
# placement put in
proc scan_next {net} {
  set nets [list $net]
  for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
    set further {}
    foreach net $nets {
      if {[$net getBTerms] ne "" && $step > 0} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} { lappend broken "chain $chain has no ports"; continue }
  set net [$port getNet]
  set length 0
  while {1} {
    if {[scan_reaches $net [$out getNet]]} break
    set next [scan_next $net]
    if {$next eq ""} { lappend broken "chain $chain stops after $length flops"; break }
    if {[dict get $scan_flops [$next getName]]} { lappend broken "chain $chain loops"; break }
    dict set scan_flops [$next getName] 1
    set last [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { lappend broken "chain $chain stops at [$next getName]"; break }
  }
  lappend lengths $length
  if {$length && [string match [setting CHECK_AVOID_LAST {*.stage1*}] $last]} {
    lappend broken "chain $chain ends on $last, a synchronizer's first stage"
  }
}
set missed [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
verdict "chain count" [expr {[llength $lengths] == $chains && [llength $broken] == 0}] "[llength $lengths] of $chains [lrange $broken 0 2]"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict "chain lengths" [expr {$spread <= 1 && $missed == 0}] "[join $lengths { }], $missed flops outside every chain"
}

# scan enable: a buffer tree in which no net drives more than the given loads
set fanout [setting CHECK_SCAN_FANOUT 64]
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set enables 0
while {[llength $nets]} {
  set further {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} { incr enables; continue }
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $further
}
verdict "scan_en tree" [expr {$widest <= $fanout && $enables == [dict size $scan_flops]}] \
  "$enables scan enables reached, widest net $widest loads, at most $fanout"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
