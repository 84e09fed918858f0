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
