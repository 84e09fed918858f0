source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/boundary.tcl
source [flow_env FLOW_HOOKS]
flow_stage_start
top_load_corners 7_route
top_read_constraints_after_tree
set reports $flow_build/reports
file mkdir $reports
set rules $flow_platform/rcx_patterns.rules

# The timer takes extracted parasitics only through SPEF: extract_parasitics alone leaves the wires
# without any, which read hold up to 27 ps worse and setup far better than they are.
proc eco_figures {file} {
    set spef $::flow_build/8_eco_check.spef
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
    set stream [open $file w]
    foreach corner $::top_corners {
        puts $stream [format "%s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    close $stream
}

eco_figures $reports/8_eco_before.txt

# The routed tree spreads the registers over about 110 ps at the slow corner, against the 25 ps that it
# was built to, mostly in deep branches behind clock gates, and the port registers must lie within
# 47 ps of the mean. The standing tree is evened out on the routed wires first.
layout_balance_routed_clock_tree 30 $rules $reports/8_eco_clock_drc.rpt
eco_figures $reports/8_eco_clock.txt

# Routing moved the top's registers at the banks' data pins apart again (40 ps at SS), so they are
# evened out once more on the extracted wires, and the banks' clock pins then delayed until the
# registers on both sides of each bank's data pins see the clock together at SS and FF. Swapped
# leaf buffers keep their wires' parasitics, so one round is judged without a new extraction; the
# new cells and nets are then routed.
global_route -start_incremental
repair_clock_slew [expr {0.95 * [clock_slew_limit]}] eco
set boundary [top_boundary_registers]
balance_report "eco: boundary registers before balance" $boundary $top_corners

# A bank whose port registers come after the top's cannot be met by delay at its clock pin, so the
# top's registers at the banks' data pins are first moved later by the latest bank's lead.
set lateness [top_bank_lateness]
puts "eco: latest bank's port registers after the top's by [join [lmap {corner value} $lateness { format "%s %.1f ps" $corner $value }] ", "]"
puts "eco: [balance_clock_leaves $boundary $top_corners {} 55 1 1 2.0 $lateness] leaf changes balance the boundary registers"
balance_report "eco: boundary registers after balance" $boundary $top_corners
set delays [top_delay_bank_clocks 8 3.0 5.0]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/8_eco_bank_clock_drc.rpt -verbose 1
eco_figures $reports/8_eco_bank_clock.txt
balance_report "eco: boundary registers routed" $boundary $top_corners
foreach corner $top_corners {
    dict for {bank offset} [top_bank_clock_offsets $corner boundary] {
        puts [format "eco: %s %s boundary registers %+.1f ps from the top's, after %d delay cells" $corner $bank $offset $delays]
    }
}

# The means now agree, but the banks' port registers spread over up to 50 ps, so that a top register
# whose partners inside a bank are all late (the export queue's) or all early can still miss the
# boundary-skew limit of 30 ps (specification, Clocking and test). Each leaf of the top's boundary registers
# is moved into the window of its own partners, from the per-port arrivals of the banks' views,
# 5 ps inside the limit at both corners, and the changed cells routed. A second round on the routed
# and extracted wires mends what routing the first round's cells moved.
foreach round {1 2} {
    global_route -start_incremental
    puts "eco: round $round, [boundary_balance_leaves $top_corners 30.0 5.0 55] leaf changes bring the boundary registers to their partners"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/8_eco_boundary_${round}_drc.rpt -verbose 1
    eco_figures $reports/8_eco_boundary_$round.txt
    boundary_report "eco: boundary registers routed, round $round" \
        [boundary_leaf_windows [boundary_partner_ranges $top_corners] $top_corners 30.0] $top_corners
}

# the last setup, hold and limit misses, mended on extracted parasitics of the routed metal, with the
# changed nets routed again and each round undone where it loses
layout_repair_routed 3 5 3 $rules $reports/8_eco_route_drc.rpt

# A net whose load still sees an edge over the library's limit after the repair is a detour of the
# router: in the second revision the 30 um wire from rebuffer13319 to load_slew31171 ran along
# the die's south edge and gave 362 ps at SS against 320. Such nets lose their wires and are
# routed again.
proc eco_slow_nets {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        if {[catch {get_nets -of_objects [get_pins $pin]} net] || $net eq ""} {
            error "eco: no net found for the pin $pin over a limit"
        }
        lappend nets [get_full_name $net]
    }
    lsort -unique $nets
}
set slow [eco_slow_nets]
puts "eco: [llength $slow] nets over a slew or load limit after the repair"
if {[llength $slow]} {
    global_route -start_incremental
    foreach name $slow {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "eco: $name routed again"
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/8_eco_reroute_drc.rpt -verbose 1
    eco_figures $reports/8_eco_reroute.txt
    puts "eco: [llength [eco_slow_nets]] nets over a slew or load limit after routing them again"
}
eco_figures $reports/8_eco_after.txt
puts "eco: [check_antennas -report_file $reports/8_eco_antenna.rpt] antenna violations"

flow_save 8_eco
flow_stage_end eco
