# The first revision's places for the second revision's bank: sourced by global_place.tcl.

# The first revision's places, from its final DEF, for the cells of this block: below the macros'
# top and halo a cell keeps its place, and above it the north part is pressed into the shorter
# core in proportion. Returns a dict of name {x y orientation}.
proc first_places {def} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $dbu)}]
  set cut 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set cut [expr {max($cut, [[$inst getBBox] yMax] + $halo)}] }
  }
  set top [[$block getCoreArea] yMax]
  set stream [open $def]
  set text [read $stream]
  close $stream
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> first_width first_height]} {
    error "global_place: no outline in $def"
  }
  if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    error "global_place: no components in $def"
  }
  # the first revision's core ends as far below its die's top as the second's
  set first_top [expr {$first_height - ([[$block getDieArea] yMax] - $top)}]
  set scale [expr {double($top - $cut) / ($first_top - $cut)}]
  set ::first_cut $cut
  set ::first_scale $scale
  set places [dict create]
  foreach {-> name master x y orient} [regexp -all -inline {\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $components] {
    set view [[ord::get_db] findMaster $master]
    if {$view eq "NULL"} continue
    set half [expr {[$view getHeight] / 2}]
    if {$y + $half > $cut} { set y [expr {round($cut + ($y + $half - $cut) * $scale - $half)}] }
    dict set places $name [list $x $y [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]]
  }
  return $places
}

proc first_place {inst places} {
  lassign [dict get $places [$inst getName]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The second revision's clock gates stand where the first revision's final layout has them (the
# north part pressed as above), so that the gated branches, and with them the clocking of the port
# registers, start from the same places in both outlines and do not follow where the placer puts
# a gate in the shorter core. They are held while the other cells are legalized around them.
proc first_gates {gates} {
  set held {}
  set places [first_places $gates]
  set moved 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![dict exists $places [$inst getName]]} { error "global_place: clock gate [$inst getName] is not in $gates" }
    lassign [inst_center $inst] x0 y0
    first_place $inst $places
    lassign [inst_center $inst] x1 y1
    set moved [expr {$moved + (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    incr count
    # a pressed place lies off the rows: the legalizer may move that gate
    if {$y1 <= $::first_cut} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts [format "global_place: %d clock gates at their first-revision places (%d held), moved %.1f um on average" \
    $count [llength $held] [expr {$count ? $moved / $count : 0}]]
  return $held
}
