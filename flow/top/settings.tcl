source [file dirname [info script]]/../common/setup.tcl

# the hardened bank: its abstract, and its timing view once one is written
proc top_read_libraries {} {
    flow_read_libraries
    read_lef [flow_env TOP_BANK_LEF]
    set view [flow_env TOP_BANK_LIB none]
    if {$view ne "none"} { read_liberty $view }
}

proc top_load {name} {
    top_read_libraries
    read_db $::flow_build/$name.odb
    flow_read_constraints
    set_dont_use $::flow_dont_use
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
}

# The constraints again once the tree stands: port budgets then count from the mean clock arrival.
proc top_read_constraints_after_tree {} {
    set ::clock_tree_built 1
    flow_read_constraints
    set_propagated_clock [all_clocks]
}

# the late clock arrival of a pin at one corner
proc top_late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return $late
}

# the bank registers' mean clock arrival less the top registers' mean, for each bank
proc top_bank_clock_offsets {corner} {
    set file [flow_env TOP_BANK_CLOCK_$corner none]
    if {$file eq "none"} { return {} }
    set stream [open $file]
    set line [read $stream]
    close $stream
    if {![regexp {mean ([-0-9.]+)} $line -> inside]} { return {} }
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[string match u_bank* [get_full_name $pin]]} continue
        lappend arrivals [top_late_arrival $pin $corner]
    }
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offsets {}
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        set pin_arrival [top_late_arrival [get_pins $bank/core_clk] $corner]
        dict set offsets $bank [expr {$pin_arrival + $inside - $top_mean}]
    }
    return $offsets
}

# The tree builder balances a bank's clock pin against the latest register in the bank's view, so the
# bank's registers come early on average. Buffers in front of the pin bring their mean arrival to the
# given aim against the top registers' mean at the slow corner, to within about half a buffer.
proc top_delay_bank_clocks {corner aim estimate {most 8}} {
    set added 0
    for {set round 0} {$round < $most} {incr round} {
        set offsets [top_bank_clock_offsets $corner]
        if {$offsets eq {}} {
            puts "bank clocks: no mean insertion in the bank's view, not delayed"
            return 0
        }
        set late {}
        dict for {bank offset} $offsets {
            puts [format "bank clocks: %s %s registers %+.1f ps from the top's mean" $corner $bank $offset]
            if {$offset < $aim - 12.0} { lappend late $bank }
        }
        if {$late eq {}} break
        foreach bank $late {
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $bank/core_clk] \
                -buffer_name ${bank}_clock_delay -net_name ${bank}_clock_delay]
            set_dont_touch [get_cells [get_full_name $buffer]]
            incr added
        }
        detailed_placement
        {*}$estimate
    }
    return $added
}
