source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/checks.tcl
flow_stage_start

top_read_libraries
read_verilog [flow_env FLOW_NETLIST]
link_design $flow_design
checks_strict_queries
flow_read_constraints
set_dont_use $flow_dont_use

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# sizes from the views
set bank_master [[ord::get_db] findMaster tcc_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}
set fifo_lo [find_macro *u_fifo_lo*]
set fifo_hi [find_macro *u_fifo_hi*]
set fifo_width [microns [[$fifo_lo getMaster] getWidth]]
set fifo_stack [expr {[microns [[$fifo_lo getMaster] getHeight]] + [microns [[$fifo_hi getMaster] getHeight]]}]
puts "tcc_bank [format %.3f $bank_width] x [format %.3f $bank_height] um, fifo stack [format %.3f $fifo_stack] um"

# strips, channels and margins
set west_strip 14.0
set channel 10.0
# The east strip holds the FIFO macros and, beside their west-facing pins, the arbiter's twelve
# receive slots. At 70 um it gives the arbiter room and keeps the outline near 2:1 with the bank of
# DEPTH 10 (1.80:1, against 1.69:1 at 44 um).
set east_strip 70.0
set export_column 5.4
set north_margin 8.0
set south_margin 12.0

# blocks sit on the M4 and M5 track grids (0.048) and the site and row grids
set column_step 0.432
set row_step 2.16
set site_width 0.054
set row_height 0.27
set edge 1.08

set bank_y [snap_up $south_margin $row_step]
set bank_pitch [snap_up [expr {$bank_width + $channel}] $column_step]
set bank_x0 [snap_up $west_strip $column_step]
set east_x [expr {$bank_x0 + 4 * $bank_pitch}]
set die_width [snap_up [expr {$east_x + $east_strip}] $column_step]
set fill_height [expr {max($bank_height, $fifo_stack)}]
set die_height [expr {$bank_y + [snap_up [expr {$fill_height + $north_margin - $edge}] $row_height] + $edge}]
puts "tcc_top outline [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $flow_platform/openRoad/make_tracks.tcl

# banks west to east, south edges aligned
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$bank_x0 + $index * $bank_pitch}]
    place_macro -macro_name u_bank$index -location [list $x $bank_y] -orientation R0 -exact
}

# export fifo at the east, pins facing the arbiter on the west
set fifo_x [expr {floor(($die_width - $edge - $export_column - $fifo_width) / $column_step) * $column_step}]
place_macro -macro_name [$fifo_lo getName] -location [list $fifo_x $bank_y] -orientation R0 -exact
# a row pair between the two macros, since the router could not reach a pin beside their shared edge
set fifo_hi_y [expr {$bank_y + [snap_up [microns [[$fifo_lo getMaster] getHeight]] $row_step] + $row_step}]
place_macro -macro_name [$fifo_hi getName] -location [list $fifo_x $fifo_hi_y] -orientation R0 -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 0.54

# pins
proc bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc spread_pins {names side layer start step} {
    global die_width die_height
    set at $start
    foreach name $names {
        switch $side {
            west  { set location [list 0 $at] }
            east  { set location [list $die_width $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
    return $at
}

# update link on the west, from the south edge of the banks upwards
set update_pins [concat upd_valid upd_ready [bits upd_signature*] [bits upd_ingress_ts*] \
    [bits upd_egress_ts*] [bits upd_bytes*] [bits upd_losses*]]
spread_pins $update_pins west M4 [expr {$bank_y + 2.0}] 0.96

# export stream on the east, beside the output registers
set export_pins [concat exp_tvalid exp_tready exp_tlast [bits exp_tdata*]]
spread_pins $export_pins east M4 [expr {$bank_y + 2.0}] 0.576

# time of day above the ingress and the first bank, APB above the register file
spread_pins [bits tod_ns*] north M5 [expr {$bank_x0 + 2.0}] 0.96
set apb_pins [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bits apb_paddr*] \
    [bits apb_pwdata*] [bits apb_prdata*] apb_pready apb_pslverr]
spread_pins $apb_pins north M5 [expr {$die_width - $edge - 2.0 - 0.48 * [llength $apb_pins]}] 0.48

# scan under each bank's own chains, clock and test controls in the middle
for {set index 0} {$index < 4} {incr index} {
    set chains {}
    for {set chain [expr {8 * $index}]} {$chain < 8 * $index + 8} {incr chain} {
        lappend chains scan_in\[$chain\] scan_out\[$chain\]
    }
    spread_pins $chains south M5 [expr {$bank_x0 + $index * $bank_pitch + $bank_width / 2 - 7.68}] 0.96
}

# The top's core chains are stitched in stripes from west to east, so each chain's pins stand under
# its stripe: the ingress in the west strip, the three channel stages, and the export logic in the east
# strip. A chain's first flop is then a short wire from its pin in the functional mode too.
set middle [expr {$bank_x0 + 2 * $bank_pitch - $channel / 2}]
spread_pins {scan_en test_mode core_rst_n core_clk} south M5 [expr {$middle - 1.44}] 0.96
set chain_starts [list [expr {$bank_x0 / 2 - 0.48}]]
for {set index 1} {$index < 4} {incr index} {
    lappend chain_starts [expr {$bank_x0 + $index * $bank_pitch - $channel / 2 - 0.48}]
}
lset chain_starts 2 [expr {$middle + 2.4}]
foreach offset {4.0 12.0 20.0} { lappend chain_starts [expr {$east_x + $offset}] }
foreach chain {32 33 34 35 36 37 38} start $chain_starts {
    spread_pins [list scan_in\[$chain\] scan_out\[$chain\]] south M5 [snap_up $start 0.048] 0.96
}
spread_pins {scan_in[39] scan_out[39]} south M5 [expr {$east_x + 28.0}] 0.96

# West, east and south pins stay where they are in the second revision, whose north edge comes down by
# the banks' strip depth (less than the north margin): every one of them must lie below the banks' north edge.
set bank_top [expr {$bank_y + $bank_height}]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set name [$bterm getName]
    if {[microns [$box yMax]] > $bank_top && [microns [$box yMin]] < $die_height - 1.0} {
        error "floorplan: pin $name at y [microns [$box yMax]] lies above the banks' north edge ($bank_top)"
    }
}

set_routing_layers -signal $flow_min_layer-$flow_max_layer
# half a grid step keeps the banks' own north edge clear of rounding
checks_macros {R0} [expr {$bank_top + 0.0005}]

# settings for the checks of the floorplan
set settings [open $flow_build/floorplan.settings w]
foreach {key value} [list die_width $die_width die_height $die_height bank_pitch $bank_pitch \
    channel [expr {$bank_pitch - $bank_width}] bank_top $bank_top max_layer $flow_max_layer] {
    puts $settings "$key $value"
}
close $settings

flow_save 2_floorplan
flow_stage_end floorplan
