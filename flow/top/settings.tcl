source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/balance.tcl
source [flow_env FLOW_HOOKS]

# the hardened bank: its abstract, and its timing view once one is written
proc top_read_libraries {} {
    flow_read_libraries
    read_lef [flow_env TOP_BANK_LEF]
    set view [flow_env TOP_BANK_LIB none]
    if {$view ne "none"} { read_liberty $view }
}

# Both revisions lay out one netlist, so repair keeps its logic: the frozen table of the second
# revision compares them register by register.
proc top_load {name} {
    top_read_libraries
    read_db $::flow_build/$name.odb
    flow_read_constraints
    set_dont_use $::flow_dont_use
    layout_keep_logic
}

# From the clock tree on, setup and hold are repaired at the slow and the fast corner together,
# each with the bank's view of that corner.
set top_corners {SS FF}

proc top_read_corners {} {
    foreach lef [flow_lef_files] { read_lef $lef }
    read_lef [flow_env TOP_BANK_LEF]
    define_corners {*}$::top_corners
    foreach corner $::top_corners {
        foreach lib [flow_liberty_files $corner] { read_liberty -corner $corner $lib }
        set view [flow_env TOP_BANK_LIB_$corner none]
        if {$view ne "none"} { read_liberty -corner $corner $view }
    }
}

proc top_load_corners {name} {
    top_read_corners
    read_db $::flow_build/$name.odb
    flow_read_constraints
    set_dont_use $::flow_dont_use
    set_routing_layers -signal $::flow_min_layer-$::flow_max_layer
    layout_keep_logic
}

# The constraints again once the tree stands: port budgets then count from the mean clock arrival.
proc top_read_constraints_after_tree {} {
    set ::clock_tree_built 1
    flow_read_constraints
    set_propagated_clock [all_clocks]
}

# the late clock arrival of a pin at one corner
proc top_late_arrival {pin corner} {
    balance_arrival $pin $corner
}

# A bank's .clock file: the mean late arrival of its registers ("registers") or of its registers
# at the data ports ("boundary"), from its clock pin.
proc top_bank_clock_mean {corner kind} {
    set file [flow_env TOP_BANK_CLOCK_$corner none]
    if {$file eq "none"} { return "" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "(?n)^$kind \\d+ mean (\[-0-9.\]+)" $text -> mean]} { return "" }
    return $mean
}

# the top's registers across the data and reset pins of one bank, clock gates aside
proc top_boundary_clock_pins {bank} {
    set control {/(core_clk|scan_en|test_mode|scan_in|scan_out)(\[|$)}
    set inputs {}
    set outputs {}
    foreach pin [get_pins $bank/*] {
        if {[regexp $control [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]]
    set pins {}
    foreach name [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
        if {$name eq "" || $name eq $bank} continue
        set cell [get_cells $name]
        if {[get_property $cell is_clock_gate]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

proc top_mean_arrival {pins corner} {
    set arrivals [lmap pin $pins { top_late_arrival $pin $corner }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# For each bank, its registers' mean arrival less the top registers' mean ("registers"), or its
# registers at the data ports less the top's registers on the same paths ("boundary").
proc top_bank_clock_offsets {corner {kind registers}} {
    set inside [top_bank_clock_mean $corner $kind]
    if {$inside eq ""} { return {} }
    if {$kind eq "registers"} {
        set pins {}
        foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
            if {![string match u_bank* [get_full_name $pin]]} { lappend pins $pin }
        }
        set top_mean [top_mean_arrival $pins $corner]
    }
    set offsets {}
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        if {$kind eq "boundary"} { set top_mean [top_mean_arrival [top_boundary_clock_pins $bank] $corner] }
        set pin_arrival [top_late_arrival [get_pins $bank/core_clk] $corner]
        dict set offsets $bank [expr {$pin_arrival + $inside - $top_mean}]
    }
    return $offsets
}

# The tree builder balances a bank's clock pin against the latest register in the bank's view, so the
# bank's registers come early. Delay cells in front of the pin bring the bank's registers at its data
# ports to the top's registers on the same paths, at both corners together: each bank takes, one by
# one, the cell that leaves it closest at the worse corner, by the cells' delays below. Returns the
# number of cells.
# With a lead, the bank's registers are aimed that much after the top's at both corners: the top's
# registers at the data pins are then brought to their own partners by delay alone (boundary.tcl),
# which can make a top register later but not earlier.
proc top_delay_bank_clocks {{most 8} {tolerance 3.0} {lead 0.0}} {
    set offsets {}
    foreach corner $::top_corners {
        set offset [top_bank_clock_offsets $corner boundary]
        if {$offset eq {}} { error "bank clocks: no boundary insertion in the bank's view" }
        dict set offsets $corner $offset
    }
    set added 0
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        set line "bank clocks: $bank boundary registers"
        set now 0.0
        set shift {}
        foreach corner $::top_corners {
            set offset [dict get $offsets $corner $bank]
            append line [format " %s %+.1f ps" $corner $offset]
            set now [expr {max($now, abs($offset - $lead))}]
            dict set shift $corner $offset
        }
        set cells {}
        while {$now > $tolerance && [llength $cells] < $most} {
            set best ""
            set best_left $now
            foreach {cell delays} $::top_bank_delay_cells {
                set left 0.0
                foreach corner $::top_corners delay $delays {
                    set left [expr {max($left, abs([dict get $shift $corner] + $delay - $lead))}]
                }
                if {$left < $best_left - 1.0} {
                    set best $cell
                    set best_left $left
                }
            }
            if {$best eq ""} break
            lappend cells $best
            foreach corner $::top_corners delay [dict get $::top_bank_delay_cells $best] {
                dict set shift $corner [expr {[dict get $shift $corner] + $delay}]
            }
            set now $best_left
        }
        foreach cell $cells {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [list $bank/core_clk] \
                -buffer_name ${bank}_clock_delay -net_name ${bank}_clock_delay]
            set_dont_touch [get_cells [get_full_name $buffer]]
            incr added
        }
        puts "$line from the top's, [llength $cells] delay cells: $cells"
    }
    return $added
}

# How much later than the top's the latest bank's port registers come at each corner (0 where every
# bank is early), which delay at a bank's clock pin cannot take back.
proc top_bank_lateness {} {
    set lateness {}
    foreach corner $::top_corners {
        set offsets [top_bank_clock_offsets $corner boundary]
        if {$offsets eq {}} { error "bank clocks: no boundary insertion in the bank's view" }
        dict set lateness $corner [expr {max(0.0, [tcl::mathfunc::max {*}[dict values $offsets]])}]
    }
    return $lateness
}

# Delay cells for the banks' clock pins, with about what each adds at SS and FF in front of the pin.
# Only strong cells: the bank's view counts its insertion from a sharp edge at the pin, and a BUFx4_R
# there made a bank's registers 10 ps later in flat timing than the view said.
set top_bank_delay_cells {
    BUFx12f_ASAP7_75t_SL {15 10}
    BUFx12f_ASAP7_75t_L  {21 13}
    BUFx24_ASAP7_75t_L   {30 19}
}

# the top's registers at the data pins of every bank, clock gates aside
proc top_boundary_registers {} {
    set names {}
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        foreach pin [top_boundary_clock_pins $bank] { lappend names [get_full_name $pin] }
    }
    return [lsort -unique $names]
}

