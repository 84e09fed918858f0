source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/checks.tcl
flow_stage_start
top_load 5_1_global_place

# chains never mix clock domains: the core flops take the top's core chains, the APB flops its own chain
set block [ord::get_db_block]
set domains [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
        error "scan_stitch: [$inst getName] is clocked by {$clocks}"
    }
    dict lappend domains $clocks $inst
}

# Each chain runs up the west half of its stripe and back down the east half. A chain ending on the
# first stage of a synchronizer would make that stage a scan output, so such a flop moves back by one.
proc stitch_domain {flops chains first_port} {
    set block [ord::get_db_block]
    set located {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set located [lsort -integer -index 1 $located]
    set count [llength $located]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $located [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set order [concat [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
                          [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
        set order [lmap entry $order { lindex $entry 0 }]
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [scan_matches [[lindex $order $end] getName] {*stage1*}]} { incr end -1 }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        set port [expr {$first_port + $chain}]
        set in_port [$block findBTerm "scan_in\[$port\]"]
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$port\]"]
            $in_port connect $previous
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
        }
        scan_drive_port $out_port $previous
        lappend lengths [llength $order]
    }
    return $lengths
}

puts "scan_stitch: core chains [stitch_domain [dict get $domains core_clk] 7 32]"
puts "scan_stitch: apb chain [stitch_domain [dict get $domains apb_clk] 1 39]"
global_connect

# The stitched design must be fully constrained. Without the bank's timing view its outputs start no
# path, so the check waits for that view.
if {[flow_env TOP_BANK_LIB none] ne "none"} {
    checks_constrained $flow_build/5_2_check_setup.rpt
} else {
    puts "scan_stitch: constraints NOT CHECKED, the bank has no timing view yet"
}

flow_save 5_2_scan_stitch
write_verilog $flow_build/5_2_scan_stitch.v
flow_stage_end scan_stitch
