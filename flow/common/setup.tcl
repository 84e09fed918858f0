# settings shared by every stage of every level; make passes them in the environment

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "flow: $name is not set" }
  return $default
}

set flow_platform [flow_env FLOW_PLATFORM_DIR]
set flow_design [flow_env FLOW_DESIGN]
set flow_build [flow_env FLOW_BUILD]
set flow_corner [flow_env FLOW_CORNER SS]
set flow_vts [flow_env FLOW_VTS "R L SL"]
set flow_macros [flow_env FLOW_MACROS none]

set_thread_count [flow_env FLOW_THREADS 8]

# routing
set flow_min_layer M2
set flow_max_layer [flow_env FLOW_MAX_LAYER M5]

# libraries
proc flow_liberty_files {corner} {
  set dir $::flow_platform/lib/NLDM
  set files {}
  foreach vt $::flow_vts {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    lappend files $dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    lappend files $dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
  }
  # the SRAM views are typical only and stand for every corner
  foreach macro $::flow_macros {
    if {$macro ne "none"} { lappend files $dir/$macro.lib }
  }
  return $files
}

proc flow_lef_files {} {
  set files [list $::flow_platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $::flow_vts {
    lappend files $::flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::flow_macros {
    if {$macro ne "none"} { lappend files $::flow_platform/lef/$macro.lef }
  }
  return $files
}

# Stages that repair both corners name them in FLOW_CORNERS, slow first.
set flow_corners [flow_env FLOW_CORNERS $flow_corner]
proc flow_read_libraries {} {
  foreach lef [flow_lef_files] { read_lef $lef }
  if {[llength $::flow_corners] == 1} {
    foreach lib [flow_liberty_files $::flow_corners] { read_liberty $lib }
    return
  }
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach lib [flow_liberty_files $corner] { read_liberty -corner $corner $lib }
  }
}

# timing setup after the design is loaded
source [file dirname [info script]]/checks.tcl
proc flow_read_constraints {} {
  set ::env(SCAN_FREE) 1
  if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
  checks_strict_queries
  read_sdc [flow_env FLOW_SDC]
  source $::flow_platform/setRC.tcl
  # clock wires on the layers that FLOW_CLOCK_LAYERS names, where the tree's trunks are routed
  set layers [flow_env FLOW_CLOCK_LAYERS none]
  if {$layers ne "none"} {
    set_wire_rc -clock -layers [split $layers -]
    set_routing_layers -clock $layers
  }
}

# load the checkpoint of an earlier stage
proc flow_load {name} {
  flow_read_libraries
  read_db $::flow_build/$name.odb
  flow_read_constraints
  set_routing_layers -signal $::flow_min_layer-$::flow_max_layer
}

# checkpoint of this stage
proc flow_save {name} {
  write_db $::flow_build/$name.odb
  write_def $::flow_build/$name.def
}

# cells that synthesis and repair must not use
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG*}

# markers in a report of the router's checker
proc flow_route_violations {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# time
proc flow_stage_start {} { set ::flow_start [clock milliseconds] }
proc flow_stage_end {name} {
  set seconds [expr {([clock milliseconds] - $::flow_start) / 1000.0}]
  puts [format "flow: stage %s took %.1f s" $name $seconds]
}
