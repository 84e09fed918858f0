source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/checks.tcl
flow_stage_start
top_load 5_1_global_place

# chains never mix clock domains: the core flops take the top's core chains, the APB flops its own chain
set block [ord::get_db_block]
set domains [dict create core_clk {} apb_clk {}]
set flop_clocks [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
        error "scan_stitch: [$inst getName] is clocked by {$clocks}"
    }
    dict lappend domains $clocks $inst
    dict set flop_clocks [$inst getName] $clocks
}

if {[flow_env FLOW_REVISION 1] == 2} {
    # The second revision lays out the first revision's netlist, and one set of test patterns serves
    # both, so its chains are the first revision's, flop for flop and in the same order, whatever the
    # new placement would give.
    set first [flow_env FLOW_FIRST_STITCH]
    set chains [scan_read_chains $first scan_in scan_out]
    if {[dict keys $chains] ne {32 33 34 35 36 37 38 39}} {
        error "scan_stitch: $first has chains on ports [dict keys $chains], not 32 to 39"
    }
    dict for {port names} $chains {
        set clock [expr {$port == 39 ? "apb_clk" : "core_clk"}]
        foreach name $names {
            if {![dict exists $flop_clocks $name] || [dict get $flop_clocks $name] ne $clock} {
                error "scan_stitch: $name of chain $port is no $clock flop here"
            }
        }
    }
    set lengths [scan_stitch_chains $chains scan_in scan_out {*stage1*}]
    puts "scan_stitch: chains of $first"
    set core_lengths [lrange $lengths 0 end-1]
    set apb_lengths [lrange $lengths end end]
} else {
    # Each chain runs up the west half of its stripe and back down the east half. A chain ending on
    # the first stage of a synchronizer would make that stage a scan output, so such a flop moves back.
    set core_lengths [scan_stitch 7 scan_in scan_out {*stage1*} [dict get $domains core_clk] 32]
    set apb_lengths [scan_stitch 1 scan_in scan_out {*stage1*} [dict get $domains apb_clk] 39]
}
puts "scan_stitch: core chains $core_lengths"
puts "scan_stitch: apb chain $apb_lengths"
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
