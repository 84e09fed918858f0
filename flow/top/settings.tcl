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
