source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/checks.tcl
flow_stage_start
top_load_corners 5_3_place

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The banks' clock pins count their own tree's delay (max_clock_tree_path in the bank's view), so the
# tree reaches them earlier by that much. The FIFO macros are taken off while the tree is built and
# then put on the leaf net of the nearest ungated registers, so that they are clocked with the
# register tree and not on an early macro branch.
set fifo_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "tcc_bank"} continue
    lappend fifo_macros $inst
    [$inst findITerm clk] disconnect
}

# A clock gate whose registers spread over the die has a deep tree below it, so that its own clock
# pin sees the edge long before the registers do and the path into its enable loses that time: the
# ingress unit's head gate, with 200 registers from the west edge to the north channel (318 x 142 um),
# was clocked 243 ps before them at SS, and the enable from upd_valid missed setup by 20.9 ps once
# the first revision's bank came from the second revision's layout. Such a gate (its registers'
# box over 400 um in half-perimeter) is cloned: its registers are split in two groups by place, each
# group gets its own copy of the gate at its centre, on the same clock, enable and test enable, and
# the tree below each copy is then shallow. The frozen logic item allows cloned gates. It is off
# (TOP_SPLIT_GATES=0) unless the banks come from the second revision's layout (run shared_bank).
proc cts_split_clock_gates {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gclk [[$inst findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        if {[llength $loads] < 2} continue
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend points [list $x $y $iterm]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $limit} continue
        # two groups by place: start from the two ends of the longer side, then ten rounds of 2-means
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -index $axis $points]
        set centres [list [lrange [lindex $sorted 0] 0 1] [lrange [lindex $sorted end] 0 1]]
        for {set round 0} {$round < 10} {incr round} {
            set groups {{} {}}
            foreach p $points {
                lassign $p x y
                set best 0
                set best_distance 1e30
                foreach k {0 1} {
                    lassign [lindex $centres $k] cx cy
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$distance < $best_distance} { set best $k; set best_distance $distance }
                }
                lset groups $best [concat [lindex $groups $best] [list $p]]
            }
            set centres [lmap group $groups {
                list [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / double([llength $group]))}] \
                     [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]))}]
            }]
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} continue
        set name [$inst getName]
        set clone [odb::dbInst_create $block [$inst getMaster] ${name}_clone]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            [$clone findITerm $pin] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block [$gclk getName]_clone]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach p [lindex $groups 1] {
            set iterm [lindex $p 2]
            $iterm disconnect
            $iterm connect $net
        }
        foreach gate [list $inst $clone] centre $centres {
            lassign $centre x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        }
        puts [format "cts: %s split, %d and %d registers over %.0f x %.0f um, copies at (%.1f, %.1f) and (%.1f, %.1f) um" \
            $name [llength [lindex $groups 0]] [llength [lindex $groups 1]] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] \
            {*}[lmap v [concat {*}$centres] {ord::dbu_to_microns $v}]]
        incr split
    }
    return $split
}
if {[flow_env TOP_SPLIT_GATES 0]} {
    puts "cts: [cts_split_clock_gates 400] clock gates split"
    detailed_placement
}

# The tree pads the top's registers to the banks' insertion, and the banks' trees are made of large
# buffers on long wires, which slow down less from the fast to the slow corner (1.56 times for BUFx24)
# than small ones (1.7 for BUFx4). Built of BUFx4 to BUFx12f, the top's registers came 40 ps later
# than the banks' at SS with both level at FF, and with BUFx8 added to the large sizes still 33 ps;
# the top therefore takes the banks' large sizes alone.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers -max_slew 55 -max_skew 25

# a leaf net of core_clk with no clock gate between it and the port
proc ungated_leaf {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
        set driver [$net getFirstOutput]
    }
    expr {[$net getName] eq "core_clk"}
}

foreach macro $fifo_macros {
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_core_clk [$net getName]] || ![ungated_leaf $net]} continue
        foreach load [$net getITerms] {
            if {![string match SDF* [[[$load getInst] getMaster] getName]]} continue
            lassign [$load getAvgXY] ok load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no ungated leaf of core_clk for [$macro getName]" }

    # A buffer of its own beside the leaf's, on the same parent net, so that the macro's clock pin adds
    # no load to the registers' leaf and is clocked when they are.
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked beside %s, %.1f um from its nearest register" [$macro getName] [$best getName] \
        [ord::dbu_to_microns [expr {round($best_distance)}]]]
}
global_connect
detailed_placement

# Constraints again with the tree in place, and the top's registers at the banks' data pins evened out
# at both corners. The banks' clock pins are only delayed on the routed wires (eco.tcl): routing made
# the top's registers 40 ps earlier at SS against the estimate here, so the banks are left early.
top_read_constraints_after_tree
estimate_parasitics -placement

# clock edges held to nine tenths of the constraints' limit, for routing's detours
repair_clock_slew [expr {0.9 * [clock_slew_limit]}] cts
detailed_placement
estimate_parasitics -placement
set boundary [top_boundary_registers]
balance_report "cts: boundary registers before balance" $boundary $top_corners
puts "cts: [balance_clock_leaves $boundary $top_corners {estimate_parasitics -placement} 55 0] leaf changes balance the boundary registers"
balance_report "cts: boundary registers after balance" $boundary $top_corners
foreach corner $top_corners {
    dict for {bank offset} [top_bank_clock_offsets $corner boundary] {
        puts [format "cts: %s %s boundary registers %+.1f ps from the top's" $corner $bank $offset]
    }
}

# The tree reaches clock gates early where their gated branch is deep, and an enable then loses what
# the gate's clock gains on the registers that launch it, up to 250 ps. A gate whose enable misses
# setup after repair gets buffers on its clock pin, as much as the registers behind
# the gate can give up on their own outgoing paths. Gates of registers at a bank's data pins are
# left alone, since their skew against the bank is bounded: their enables are repaired in the data path.
proc delay_early_gates {step} {
    set block [ord::get_db_block]
    set boundary [dict create]
    foreach name [top_boundary_registers] { dict set boundary [file dirname $name] 1 }
    set delayed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set enable_slack [get_property [get_pins $name/ENA] slack_max]
        if {$enable_slack >= 0} continue
        set room 1e9
        set at_boundary 0
        foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only] {
            set register [get_full_name [get_property $pin instance]]
            if {[dict exists $boundary $register]} { set at_boundary 1 }
            set gated [$block findInst $register]
            if {$gated eq "NULL" || ![string match SDF* [[$gated getMaster] getName]]} continue
            set room [expr {min($room, [get_property [get_pins $register/QN] slack_max])}]
        }
        if {$at_boundary} {
            puts [format "cts: %s enable slack %.1f ps, gates boundary registers, left to data-path repair" $name $enable_slack]
            continue
        }
        set wanted [expr {min(-$enable_slack + 10, $room - 20)}]
        set count [expr {int(ceil($wanted / $step))}]
        if {$count < 1} continue
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name/CLK] \
                -buffer_name gate_delay -net_name gate_delay_net
        }
        puts [format "cts: %s enable slack %.1f ps, %d delay buffers on its clock" $name $enable_slack $count]
        incr delayed
    }
    return $delayed
}

# repair at both corners, with gates delayed where setup repair alone falls short. The repair's last
# gasp moves registers' clocks, which put the ingress's port registers 110 ps after the mean, so it is
# left out: port budgets count from the mean arrival.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_buffer_removal -skip_last_gasp
if {[delay_early_gates 20.0]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 20 -skip_buffer_removal -skip_last_gasp
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $flow_build/reports
file mkdir $reports
foreach corner $top_corners {
    report_checks -scene $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup_$corner.rpt
    report_checks -scene $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $reports/6_cts_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/6_cts_skew.rpt
report_clock_latency -digits 1 -include_internal_latency >> $reports/6_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
set summary [open $reports/6_cts_summary.txt w]
foreach corner $top_corners {
    puts $summary [format "%s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
close $summary

flow_save 6_cts
flow_stage_end cts
