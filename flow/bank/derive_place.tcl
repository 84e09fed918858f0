source [file dirname [info script]]/../common/setup.tcl
flow_stage_start
flow_load 4_scan_swap

# A second-revision bank derived from the first revision's final layout (BANK_FIRST_START=derive):
# the netlist is the first revision's final netlist, its clock tree included, and every cell takes
# the place that flow/bank/derive.py gives it (the first revision's place below the macros' top and
# halo, the north part's rows filled in their order). No placer runs, and the clock nets keep their
# use from the first revision's DEF.
set block [ord::get_db_block]
set orients {N R0 S R180 FN MY FS MX}
set stream [open [flow_env FLOW_FIRST_PLACES]]
set placed 0
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "derive_place: $name of the derived places is no cell here" }
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
close $stream
set unplaced [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; $inst getName }]
if {[llength $unplaced]} {
  error "derive_place: [llength $unplaced] cells have no derived place, such as [lindex $unplaced 0]"
}

set first [flow_env FLOW_FIRST_FINAL]
set stream [open $first]
set text [read $stream]
close $stream
if {![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> nets]} { error "derive_place: no nets in $first" }
set clocks 0
foreach {-> name} [regexp -all -inline {\n\s*- (\S+)[^;]*?\+ USE CLOCK} $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "derive_place: clock net $name of $first is no net here" }
  $net setSigType CLOCK
  incr clocks
}
unset text nets
puts "derive_place: $placed cells at their derived places, $clocks clock nets"

# The derived places are legal: the legalizer is run only to confirm that, and its moves are counted.
check_placement -verbose
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getLocation]} { incr moved }
}
puts "derive_place: the legalizer moved $moved cells"
check_placement

flow_save 5_1_global_place
flow_stage_end global_place
