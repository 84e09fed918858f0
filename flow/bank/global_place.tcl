source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/balance.tcl
flow_stage_start
flow_load 4_scan_swap
set_dont_use $flow_dont_use

set options [flow_env BANK_PLACE_OPTIONS none]
if {$options eq "none"} { set options {} }

# A second-revision bank laid out from the first revision's final logic (BANK_FIRST_LOGIC) may start
# where the first revision's final layout has its cells (BANK_FIRST_START): below the macros' top and
# halo every cell keeps its place, and the north part above it is pressed into the shorter core in
# proportion. The placer then goes on from there (incremental, or loose from rough places), or, with
# press, spreads the north part alone and holds the rest, so that each cell keeps its neighbours, its
# scan links stay short and the clock gates stay on their side of the tag column. Repair keeps the
# first revision's logic. None of these routed (run first_logic), so the option is off.
if {[flow_env BANK_KEEP_LOGIC 0]} { source [flow_env FLOW_HOOKS]; layout_keep_logic }
set first [flow_env FLOW_FIRST_FINAL none]
set start [flow_env BANK_FIRST_START incremental]
if {$first ne "none" && $start ne "none"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $dbu)}]
  set cut 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set cut [expr {max($cut, [[$inst getBBox] yMax] + $halo)}] }
  }
  set core [$block getCoreArea]
  set top [$core yMax]

  set stream [open $first]
  set text [read $stream]
  close $stream
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> first_width first_height]} {
    error "global_place: no outline in $first"
  }
  if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    error "global_place: no components in $first"
  }
  # the first revision's core ends as far below its die's top as the second's
  set first_top [expr {$first_height - ([[$block getDieArea] yMax] - $top)}]
  set scale [expr {double($top - $cut) / ($first_top - $cut)}]

  set places [dict create]
  foreach {-> name x y orient} [regexp -all -inline {\n\s*- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $components] {
    dict set places $name [list $x $y [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]]
  }
  set placed 0
  set pressed 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
    set name [$inst getName]
    if {![dict exists $places $name]} { lappend missing $name; continue }
    lassign [dict get $places $name] x y orient
    $inst setOrient $orient
    if {$y + [$master getHeight] / 2 > $cut} {
      set y [expr {round($cut + ($y + [$master getHeight] / 2 - $cut) * $scale - [$master getHeight] / 2)}]
      incr pressed
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  if {[llength $missing]} {
    error "global_place: [llength $missing] cells have no place in $first, such as [lindex $missing 0]"
  }
  puts [format "global_place: %d cells at their first-revision places, %d above %.3f um pressed by %.3f" \
    $placed $pressed [expr {$cut / double($dbu)}] $scale]
  if {$start eq "press"} {
    # only the pressed north part is spread, as densely as the first revision's buffers need; the
    # cells below it keep their places
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lindex [inst_center $inst] 1] <= $cut} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    global_placement -incremental -density [flow_env BANK_FIRST_DENSITY 0.9] -skip_routability -random_seed 1
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "global_place: [llength $held] cells below the north part held in place"
  } else {
    global_placement [dict get {incremental -incremental loose -skip_initial_place} $start] -timing_driven -density [flow_env BANK_PLACE_DENSITY 0.62] -random_seed 1 {*}$options
  }
} else {
  global_placement -timing_driven -density [flow_env BANK_PLACE_DENSITY 0.62] -random_seed 1 {*}$options
}

# legal sites, so that the chains are stitched by true places and the
# checkpoint can be held to the floorplan
detailed_placement
check_placement

flow_save 5_1_global_place
flow_stage_end global_place
