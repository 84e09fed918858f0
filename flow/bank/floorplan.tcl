source [file dirname [info script]]/../common/setup.tcl
flow_stage_start

flow_read_libraries
read_verilog [flow_env FLOW_NETLIST]
link_design $flow_design
flow_read_constraints
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# The outline follows the placed cell area when one has been measured
# (BANK_CELL_AREA), else the netlist's area with an allowance for taps, ties
# and placement buffers.
set utilization [flow_env BANK_UTILIZATION 0.53]
set placed_area [flow_env BANK_CELL_AREA [expr {$cell_area * [flow_env BANK_AREA_GROWTH 1.06]}]]
puts [format "floorplan: netlist cells %.1f um2, macros %.1f um2, planned cell area %.1f um2" $cell_area $macro_area $placed_area]

# site grid
set site_width 0.054
set row_height 0.270
# macros go on a 2.16 um step in y, where rows and M4 tracks meet, so that their M4 pins sit on tracks
set macro_step_y 2.160
set macro_step_x 0.432
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern" }
  return [lindex $found 0]
}
foreach name {rec0a rec0b rec1a rec1b tag0 tag1} {
  set macro($name) [find_macro "*u_$name*"]
}
set record_width [um [[$macro(rec0a) getMaster] getWidth]]
set record_height [um [[$macro(rec0a) getMaster] getHeight]]
set tag_width [um [[$macro(tag0) getMaster] getWidth]]
set tag_height [um [[$macro(tag0) getMaster] getHeight]]

# Core width: two record columns and the tag column with the widest channel
# allowed between them, and the height from the target utilization. Where the
# record columns and the north strip need more height than that, the height is
# held at their need and the channels narrow to keep the utilization.
set channel_max [flow_env BANK_CHANNEL 12.0]
set margin 1.08
set halo_x 1.0
set halo_y 1.08
set record_top [expr {[snap_up $margin $macro_step_y] + [snap_up $record_height $macro_step_y] + $record_height - $margin}]

# The north strip is the shallowest whole number of rows whose loss brings
# the given cell area to the second revision's utilization. The second
# revision's own placement holds a little less cell area than the first's
# (BANK_STRIP_MARGIN), so the strip is sized for that much less.
set second_utilization 0.56
set strip_margin [flow_env BANK_STRIP_MARGIN]
proc strip_depth {width height cells} {
  set free [expr {$width * $height - $::macro_area}]
  set kept [expr {$cells * (1.0 - $::strip_margin) / $::second_utilization}]
  snap_up [expr {($free - $kept) / $width}] $::row_height
}

set core_area [expr {$macro_area + $placed_area / $utilization}]
set channel $channel_max
for {set round 0} {$round < 4} {incr round} {
  set core_width [expr {2 * $record_width + $tag_width + 2 * $channel}]
  set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
  set least_height [snap_up [expr {$record_top + $halo_y + [strip_depth $core_width $core_height $placed_area]}] $row_height]
  if {$core_height >= $least_height} break
  set channel [expr {min($channel_max, ($core_area / $least_height - 2 * $record_width - $tag_width) / 2.0)}]
}
if {$core_height < $least_height} { set core_height $least_height }

# columns on the site grid, channels never wider than planned
set west_x $margin
set tag_x [snap_down [expr {$west_x + $record_width + $channel}] $macro_step_x]
set east_sites [expr {int(floor(($tag_x + $tag_width + $channel + $record_width - $margin) / $site_width + 1e-9))}]
set core_width [expr {$east_sites * $site_width}]
# height again from the width on the site grid, to the nearest row, so that
# the measured cell area lands on the target utilization
set core_height [expr {max($least_height, round($core_area / $core_width / $row_height) * $row_height)}]
set east_x [expr {$margin + $core_width - $record_width}]

# The first revision keeps its macros out of a strip sized from the planned
# cell area. The second revision sizes it from the cell area of the first
# revision's detailed placement, counted as the utilization check counts it:
# macros, fill, decap and clock tree left out.
set revision [flow_env FLOW_REVISION 1]
set strip_cells $placed_area
if {$revision == 2} {
  set placement [flow_env FLOW_FIRST_PLACEMENT]
  set stream [open $placement]
  set text [read $stream]
  close $stream
  set first_die [list 0 0 [expr {round(($core_width + 2 * $margin) * $dbu)}] [expr {round(($core_height + 2 * $margin) * $dbu)}]]
  if {![regexp {\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $text -> x0 y0 x1 y1] || [list $x0 $y0 $x1 $y1] ne $first_die} {
    error "floorplan: $placement is not the first revision of this outline ($first_die)"
  }
  if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    error "floorplan: $placement has no components"
  }
  set strip_cells 0.0
  foreach {line name master_name} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "floorplan: no view of $master_name, placed in the first revision" }
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $master_name] || [regexp {^(clkbuf|clkload|cts)} $name]} continue
    set strip_cells [expr {$strip_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set first_free [expr {$core_width * $core_height - $macro_area}]
  puts [format "floorplan: first revision placed %.1f um2 of cells in %.1f um2 free, %.2f%%" \
    $strip_cells $first_free [expr {100 * $strip_cells / $first_free}]]
}
set strip [strip_depth $core_width $core_height $strip_cells]
set strip_edge [expr {$margin + $core_height - $strip}]

# The second revision gives up the north strip: the core ends at the strip's
# edge, and everything below it is laid out as in the first revision.
#
# Utilization window of the floorplan check. The first revision's height is
# rounded to the nearest row, so its planned cell area lands within half a
# row's share of the target either way. The second revision's strip is rounded
# up, so the first revision's cell area less the margin lands at most one row's
# share above the target. The second revision's own cell area lies between that
# and the first's, so its figure lies between the target and
# (target + one row's share) / (1 - margin).
set target_utilization $utilization
set strip_settings {}
if {$revision == 2} {
  set strip_settings [list first_die_height [expr {$core_height + 2 * $margin}] first_cell_area $strip_cells \
    first_free_area $first_free strip_margin $strip_margin row_height $row_height]
  set core_height [expr {$core_height - $strip}]
  set target_utilization $second_utilization
}
set row_share [expr {$target_utilization * $core_width * $row_height / ($core_width * $core_height - $macro_area)}]
if {$revision == 2} {
  set utilization_min $target_utilization
  set utilization_max [expr {($target_utilization + $row_share) / (1 - $strip_margin)}]
} else {
  set utilization_min [expr {$target_utilization - $row_share / 2}]
  set utilization_max [expr {$target_utilization + $row_share / 2}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $flow_platform/openRoad/make_tracks.tcl
puts [format "floorplan: revision %d, core %.3f x %.3f um, die %.3f x %.3f um, north strip %.3f um (second revision edge at y %.3f)" \
  $revision $core_width $core_height $die_width $die_height $strip $strip_edge]

# The SRAM pins are 24 nm wide on M4 at the macro's edge. The router reaches
# a pin well only where an M3 and an M5 track both cross it near its middle,
# so each column moves by a few nanometres until they do: the west column
# east, the east column west, the tag column either way.
proc pin_column_on_tracks {edge_lo edge_hi} {
  set inset [expr {($edge_hi - $edge_lo) / 4}]
  foreach layer {M3 M5} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set hit 0
    foreach x [$grid getGridX] {
      if {$x >= $edge_lo + $inset && $x <= $edge_hi - $inset} { set hit 1; break }
    }
    if {!$hit} { return 0 }
  }
  return 1
}
proc align_column {name x pin_offsets steps} {
  set origin [expr {round($x * $::dbu)}]
  foreach step $steps {
    set fits 1
    foreach offset $pin_offsets {
      set lo [expr {$origin + $step + $offset}]
      if {![pin_column_on_tracks $lo [expr {$lo + $::pin_width}]]} { set fits 0; break }
    }
    if {$fits} { return [expr {($origin + $step) / double($::dbu)}] }
  }
  error "floorplan: no place where the pins of the $name column meet the M3 and M5 tracks"
}
set record_master [$macro(rec0a) getMaster]
set pin_width [[[lindex [[$record_master findMTerm {rd_out[0]}] getMPins] 0] getBBox] dx]
set record_dbu [$record_master getWidth]
set tag_dbu [[$macro(tag0) getMaster] getWidth]
set up {}
set down {}
set both {}
for {set step 0} {$step <= 144} {incr step} {
  lappend up $step
  lappend down [expr {-$step}]
  lappend both $step [expr {-$step}]
}
set west_x [align_column west $west_x [list [expr {$record_dbu - $pin_width}]] $up]
set east_x [align_column east $east_x {0} $down]
set tag_x [align_column tag $tag_x [list 0 [expr {$tag_dbu - $pin_width}]] $both]

# Record macros: way 0 on the west edge with pins to the east (MY), way 1 on
# the east edge with pins to the west (R0); a above b.
set low_y [snap_up $margin $macro_step_y]
set high_y [expr {$low_y + [snap_up $record_height $macro_step_y]}]
place_macro -macro_name [$macro(rec0a) getName] -location [list $west_x $low_y] -orientation MY -exact
place_macro -macro_name [$macro(rec0b) getName] -location [list $west_x $high_y] -orientation MY -exact
place_macro -macro_name [$macro(rec1a) getName] -location [list $east_x $low_y] -orientation R0 -exact
place_macro -macro_name [$macro(rec1b) getName] -location [list $east_x $high_y] -orientation R0 -exact

# Tag macros: a middle column whose foot stands above the south edge, so that
# both channels meet below it; way 0's pins face west, way 1's east.
set tag_y [snap_up [expr {$margin + [flow_env BANK_TAG_FOOT 22.0]}] $macro_step_y]
# The upper tag stands five M4 tracks above the lower one, so that a wire to
# its lowest pin keeps clear of the lower macro; the gap is closed to routing
# below, so that no wire crosses the column there.
set tag_gap 0.240
set tag_upper_y [expr {$tag_y + [snap_up $tag_height 0.048] + $tag_gap}]
place_macro -macro_name [$macro(tag0) getName] -location [list $tag_x $tag_y] -orientation R0 -exact
place_macro -macro_name [$macro(tag1) getName] -location [list $tag_x $tag_upper_y] -orientation MY -exact
foreach name [array names macro] { $macro($name) setPlacementStatus FIRM }

# The gaps between the macros of each column are closed to routing, short of
# the pin edges, so that no wire crosses a column through them. A wire to the
# lowest pin of the upper macro breaks the spacing to a closure that reaches
# the pin edge.
set gap_inset 0.2
proc close_gap {x_lo x_hi y_lo y_hi} {
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
      [expr {round(($x_lo + $::gap_inset) * $::dbu)}] [expr {round($y_lo * $::dbu)}] \
      [expr {round(($x_hi - $::gap_inset) * $::dbu)}] [expr {round($y_hi * $::dbu)}]
  }
}
close_gap $tag_x [expr {$tag_x + $tag_width}] [expr {$tag_upper_y - $tag_gap}] $tag_upper_y
close_gap $west_x [expr {$west_x + $record_width}] [expr {$low_y + $record_height}] $high_y
close_gap $east_x [expr {$east_x + $record_width}] [expr {$low_y + $record_height}] $high_y
checks_macros {R0 MY} $strip_edge
puts [format "floorplan: columns at x %.3f, %.3f and %.3f um, channels %.3f and %.3f um" $west_x $tag_x $east_x \
  [expr {$tag_x - $west_x - $record_width}] [expr {$east_x - $tag_x - $tag_width}]]

# halos: hard placement blockages around each macro, so that no cell stands
# against its pins, not even during global placement
foreach name [array names macro] {
  set box [$macro($name) getBBox]
  set hx [expr {round($halo_x * $dbu)}]
  set hy [expr {round($halo_y * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
    [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]
}

# Each channel meets the rest of the core only at the tag column's foot and
# top, and the wires of both ways crowd through these mouths. Soft blockages
# keep global placement out of them, to leave the router its tracks; repair
# and legalization may still put cells there.
set mouth [flow_env BANK_MOUTH_LENGTH 10.0]
set tag_foot_y [um [[$macro(tag0) getBBox] yMin]]
set tag_top_y [um [[$macro(tag1) getBBox] yMax]]
set channels [list \
  [expr {[um [[$macro(rec0a) getBBox] xMax]] + $halo_x}] [expr {[um [[$macro(tag0) getBBox] xMin]] - $halo_x}] \
  [expr {[um [[$macro(tag0) getBBox] xMax]] + $halo_x}] [expr {[um [[$macro(rec1a) getBBox] xMin]] - $halo_x}]]
if {$mouth > 0} {
  foreach {x_lo x_hi} $channels {
    foreach y [list $tag_foot_y $tag_top_y] {
      create_blockage -region [list $x_lo [expr {$y - $mouth / 2}] $x_hi [expr {$y + $mouth / 2}]] -soft
    }
  }
}

# taps, with rows kept clear of the macros by the halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins: steering, configuration and walk on the north edge, the rest on the
# south edge between the record columns
set north [get_ports {stb_* cfg_* walk_*}]
set south_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $north $port] < 0} { lappend south_ports [get_name $port] }
}
set channel_west [expr {$west_x + $record_width + $halo_x}]
set channel_east [expr {$east_x - $halo_x}]
if {$revision == 1} {
  set_io_pin_constraint -pin_names [lmap port $north { get_name $port }] -region top:*
  set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" $channel_west $channel_east]
  place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.0
} else {
  # The second revision takes every pin from the first revision's floorplan:
  # south pins where they were, north pins moved down with the edge.
  set stream [open [flow_env FLOW_FIRST_FLOORPLAN]]
  set text [read $stream]
  close $stream
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
  set first_die_top [expr {round(($die_height + $strip) * $dbu)}]
  set copied 0
  foreach {entry name body} [regexp -all -inline {\n\s*- (\S+) \+ NET ([^;]*);} $pins] {
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body -> layer x0 y0 x1 y1] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $body -> x y orient]} {
      error "floorplan: pin $name of the first revision has no shape or place"
    }
    switch $orient {
      N { set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
      S { set box [list [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x0}] [expr {$y - $y0}]] }
      default { error "floorplan: pin $name of the first revision has orientation $orient" }
    }
    if {[lindex $box 3] >= $first_die_top} {
      set shift [expr {round($strip * $dbu)}]
      lset box 1 [expr {[lindex $box 1] - $shift}]
      lset box 3 [expr {[lindex $box 3] - $shift}]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: the netlist has no port $name" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
    $pin setPlacementStatus FIRM
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "floorplan: $copied pins taken from the first revision for [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $copied pins taken from the first revision"
}

set_routing_layers -signal $flow_min_layer-$flow_max_layer

# settings for the checks of the floorplan
set settings [open $flow_build/floorplan.settings w]
foreach {key value} [list revision $revision utilization $target_utilization utilization_min $utilization_min \
    utilization_max $utilization_max channel_max $channel_max halo_x $halo_x halo_y $halo_y \
    strip_edge $strip_edge max_layer $flow_max_layer macro_area $macro_area {*}$strip_settings] {
  puts $settings "$key $value"
}
close $settings

flow_save 2_floorplan
flow_stage_end floorplan
