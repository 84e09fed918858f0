# floorplan and scan targets of the placed top

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { puts "check_floorplan_top: FAIL $name is not set"; exit 1 }
    return $default
}

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "check_floorplan_top: ok   $item: $detail"
    } else {
        puts "check_floorplan_top: FAIL $item: $detail"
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
foreach key {bank_top max_layer} {
    if {![info exists target($key)]} { puts "check_floorplan_top: FAIL settings lack $key"; exit 1 }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]

# outline near 2:1
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict "outline" [expr {$ratio >= 1.7 && $ratio <= 2.3}] [format "%.3f x %.3f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]

# banks in one row west to east, south edges aligned, unturned, channels at most 12 um
set banks {}
set fifos {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "tcc_bank"} { lappend banks $inst } else { lappend fifos $inst }
}
verdict "bank count" [expr {[llength $banks] == 4}] "[llength $banks] banks"
set banks [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $banks]
set order [lmap bank $banks { $bank getName }]
verdict "bank order" [expr {$order eq {u_bank0 u_bank1 u_bank2 u_bank3}}] "west to east: $order"
set channels {}
set previous ""
foreach bank $banks {
    set box [$bank getBBox]
    if {$previous ne ""} { lappend channels [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]] }
    set previous $bank
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
verdict "channels" [expr {[llength $channels] == 3 && $narrowest > 0 && $widest <= 12.0 + 1e-6}] \
    "[join [lmap width $channels { format %.3f $width }] { }] um, at most 12"
set feet [lsort -unique [lmap bank $banks { [$bank getBBox] yMin }]]
verdict "bank south edges" [expr {[llength $feet] == 1}] "at [join [lmap foot $feet { um $foot }] { }] um"
foreach inst [concat $banks $fifos] {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict "macro [$inst getName]" [expr {[$inst getOrient] eq "R0" && $inside && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        "[$inst getOrient], [$inst getPlacementStatus], [expr {$inside ? "inside" : "outside"} ] the core"
}

# FIFO macros at the east, north of nothing the second revision removes
foreach fifo $fifos {
    set box [$fifo getBBox]
    set east_bank [[lindex $banks end] getBBox]
    verdict "fifo [$fifo getName]" [expr {[$box xMin] > [$east_bank xMax] && [um [$box yMax]] <= $target(bank_top) + 1e-6}] \
        [format "x from %.3f um, top at %.3f um" [um [$box xMin]] [um [$box yMax]]]
}

# pin sides, and west, east and south pins below the banks' north edge, which lies below the second
# revision's north edge
set sides {
    west {upd_*}
    east {exp_*}
    north {tod_ns* apb_*}
    south {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set high {}
set too_high {}
set layer_max [[[ord::get_db_tech] findLayer $target(max_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set box [$shape getBox]
    if {[[$shape getTechLayer] getRoutingLevel] > $layer_max} { lappend high $name }
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set want none
    dict for {planned patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $planned } }
    }
    if {$side ne $want} { lappend misplaced "$name on $side, planned $want" }
    if {$side in {west east south} && [um [$box yMax]] > $target(bank_top) + 1e-6} { lappend too_high $name }
}
verdict "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 2]"
verdict "pins kept in the second revision" [expr {![llength $too_high]}] \
    "[llength $too_high] west, east or south pins above $target(bank_top) um [lrange $too_high 0 2]"
verdict "pin layers" [expr {![llength $high]}] "[llength $high] pins above $target(max_layer)"
verdict "routing layer setting" [expr {$target(max_layer) eq "M7"}] "top signal layer $target(max_layer)"

# supply wires up to M9; signal wires are held to M7 by the routing layer setting above
set supply_high 0
set m9 [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $m9} { incr supply_high }
        }
    }
}
verdict "supply layers" [expr {$supply_high == 0}] "$supply_high supply shapes above M9"

# clock of a flop: the port that its clock pin reaches through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the flop whose SI a net reaches through buffers and inverters, or the scan output it ends on
proc scan_follow {net} {
    set nets [list $net]
    for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return {}
}

# chains: core_clk on scan_in/out[38:32], apb_clk on [39], no mixing, no synchronizer's first stage last
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set plan {32 core_clk 33 core_clk 34 core_clk 35 core_clk 36 core_clk 37 core_clk 38 core_clk 39 apb_clk}
set lengths {}
set faults {}
foreach {chain clock} $plan {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} { lappend faults "chain $chain has no input"; continue }
    set net [$in getNet]
    set length 0
    set last ""
    while {1} {
        set next [scan_follow $net]
        if {![llength $next]} { lappend faults "chain $chain stops after $length flops"; break }
        lassign $next kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on $object" }
            break
        }
        set name [$object getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} { lappend faults "chain $chain loops at $name"; break }
        dict set flops $name 1
        set root [clock_root $object]
        if {$root ne $clock} { lappend faults "chain $chain ($clock) holds $name on $root" }
        set last $name
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { lappend faults "chain $chain stops at $name"; break }
    }
    lappend lengths $length
    if {[string match {*stage1*} $last]} { lappend faults "chain $chain ends on $last, a synchronizer's first stage" }
}
set outside [llength [lmap {name seen} $flops { if {$seen} continue; set name }]]
verdict "chains" [expr {![llength $faults] && $outside == 0}] \
    "lengths [join $lengths { }], $outside flops outside every chain [lrange $faults 0 2]"
set core_lengths [lrange $lengths 0 6]
if {[llength $core_lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    verdict "core chain balance" [expr {$spread <= 1}] "core chains differ by $spread flops"
}

# scan enable: a buffer tree in which no net drives more than the given loads
set fanout [setting CHECK_SCAN_FANOUT 64]
set nets [list [[$block findBTerm scan_en] getNet]]
set widest_net 0
set enables 0
while {[llength $nets]} {
    set further {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} { incr enables; continue }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
                }
            }
        }
        set widest_net [expr {max($widest_net, $loads)}]
    }
    set nets $further
}
verdict "scan_en tree" [expr {$widest_net <= $fanout && $enables == [dict size $flops]}] \
    "$enables of [dict size $flops] scan enables reached, widest net $widest_net loads, at most $fanout"

if {$failures} {
    puts "check_floorplan_top: $failures failed"
    exit 1
}
puts "check_floorplan_top: all passed"
exit 0
