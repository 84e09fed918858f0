source [file dirname [info script]]/settings.tcl
source [flow_env FLOW_HOOKS]
flow_stage_start
top_load_corners [flow_env TOP_FINAL_FROM 7_route]
top_read_constraints_after_tree
set block [ord::get_db_block]

# every row filled, with the fillers of each threshold flavour for its implant
set fillers {}
foreach vt $flow_vts { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

# The platform gives M8 and M9 no resistance, which the grid's analysis refuses: take the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# final database and netlist, written before extraction
flow_save final
write_verilog $flow_build/final.v

# parasitics of the routed metal, which the timer takes only through SPEF
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $flow_build/final.spef
read_spef $flow_build/final.spef

# reports at both corners
set reports $flow_build/reports
file mkdir $reports
foreach corner $top_corners {
    report_checks -scene $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/8_final_setup_$corner.rpt
    report_checks -scene $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $reports/8_final_hold_$corner.rpt
    report_checks -scene $corner -path_delay max -group_path_count 200 -format end -digits 1 \
        > $reports/8_final_setup_ends_$corner.rpt
}
report_clock_skew -digits 1 > $reports/8_final_skew.rpt
report_clock_latency -digits 1 -include_internal_latency >> $reports/8_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $reports/8_final_electrical.rpt

# Both ends of a path across a bank's edge should see the clock within 30 ps: the banks' registers
# at the bank pin plus the mean of the bank's own tree, against the top registers' mean, and the same
# for the registers at the bank's data pins alone (late arrivals).
set skew [open $reports/8_final_bank_clock.txt w]
foreach corner $top_corners {
    set offsets [top_bank_clock_offsets $corner registers]
    set boundary [top_bank_clock_offsets $corner boundary]
    if {$offsets eq {} || $boundary eq {}} {
        puts $skew "$corner no mean insertion in the bank's view"
        continue
    }
    dict for {bank offset} $offsets {
        puts $skew [format "%s %s/core_clk %.1f ps, bank registers %+.1f ps from the top's mean, at the data pins %+.1f ps" \
            $corner $bank [top_late_arrival [get_pins $bank/core_clk] $corner] $offset [dict get $boundary $bank]]
    }
}
close $skew

# Registers on port paths against the mean clock arrival, as the port budgets count from the mean: the
# clock plan holds them within 5% of the period.
proc clock_midpoint {corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}
set port_clock_pins {}
foreach port [get_ports -quiet {upd_* tod_ns* exp_*}] {
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only]
    } else {
        set reached [get_fanin -to $port -startpoints_only]
    }
    foreach pin $reached {
        set register [get_full_name [get_property $pin instance]]
        set inst [$block findInst $register]
        if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} { dict set port_clock_pins $register/CLK 1 }
    }
}
set ports [open $reports/8_final_port_skew.txt w]
foreach corner $top_corners {
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set time [clock_midpoint $corner $pin]
        if {$time ne ""} { lappend arrivals $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name [dict keys $port_clock_pins] {
        set time [clock_midpoint $corner [get_pins $name]]
        if {$time eq ""} continue
        set gap [expr {abs($time - $mean)}]
        if {$gap > 0.05 * 943} { incr over }
        if {$gap > $worst} { set worst $gap; set worst_pin $name }
    }
    puts $ports [format "%s port registers %d, %d over 47.2 ps from the mean %.1f ps, worst %.1f ps at %s" $corner \
        [dict size $port_clock_pins] $over $mean $worst $worst_pin]
}
close $ports

# Slew at every clock pin of the tree, its cells, gates, registers, macros and banks. The figure is the
# worst over the corners loaded, the slow one, which bounds the typical one that sign-off holds to 60 ps.
set clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && [$net getName] ni {core_clk apb_clk}} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
}
set worst_slew 0.0
set worst_pin ""
set bank_slews {}
foreach name $clock_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {[string match u_bank*/core_clk $name]} {
        lappend bank_slews [format "%s %.1f ps" $name $slew]
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
}
set slews [open $reports/8_final_clock_slew.txt w]
puts $slews [format "clock pins %d, worst slew %.1f ps at %s" [llength $clock_pins] $worst_slew $worst_pin]
puts $slews "bank clock pins: [join $bank_slews {, }]"
close $slews

# figures
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $reports/8_final_summary.txt w]
foreach corner $top_corners {
    puts $summary [format "%s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "cells %d (taps and fill aside), cell area %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
close $summary

# layout with the cells', the banks' and the macros' own layouts; the FIFO macros have none
set gds_files [lmap vt $flow_vts { expr {"$flow_platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"} }]
set empty {fakeram.*}
set bank_gds [flow_env TOP_BANK_GDS none]
if {$bank_gds eq "none"} {
    puts "final: WARNING the bank has no layout yet, so the banks stay empty cells in the GDS"
    set empty {fakeram.*|tcc_bank}
} else {
    lappend gds_files $bank_gds
}
layout_write_gds $flow_platform/KLayout/asap7.lyt $gds_files $empty $flow_build/final.gds

flow_stage_end final
