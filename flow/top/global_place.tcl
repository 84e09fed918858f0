source [file dirname [info script]]/settings.tcl
flow_stage_start
top_load 4_scan_swap

set_routing_layers -signal $flow_min_layer-$flow_max_layer
set_wire_rc -clock -layer M5

# The south margin under the banks takes their export records east to the arbiter, over 300 bits from
# each bank's south edge, and routing filled it once placement had crowded it with repeaters. Global
# placement keeps it at a third of the density, so that the repeaters go to the channels. The blockage
# is taken out again, since no later stage needs it and a DEF cannot hold it with its taps.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcc_bank"} { lappend banks $inst }
}
set west [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
set east [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] xMax }]]
set foot [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
set south_strip [odb::dbBlockage_create $block $west [[$block getCoreArea] yMin] $east $foot]
$south_strip setMaxDensity 33

# the top's cells are few against its free area: a moderate density keeps each unit together near its pins
global_placement -timing_driven -density [flow_env TOP_PLACE_DENSITY 0.55] -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $south_strip

flow_save 5_1_global_place
flow_stage_end global_place
