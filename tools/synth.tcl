# synthesis of one level; every setting comes from the environment (see README.rst)
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq "" } { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 8]

# libraries: standard cells first, since the first sets the units, macros last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS none] { if {$lib ne "none"} { read_liberty $lib } }
foreach lef [setting SYNTH_LEFS none] { if {$lef ne "none"} { read_lef $lef } }

# cells without a scan twin, scan cells and the platform's congestion bars
set_dont_use [setting SYNTH_DONT_USE]

# sources
set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMS none] {
  if {$parameter ne "none"} { lappend rtl_options -parameter $parameter }
}
foreach module [setting SYNTH_BLACKBOX none] {
  if {$module ne "none"} { lappend rtl_options -blackbox $module }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

# registers keep their names and are neither joined nor dropped as constants,
# so that the scan chains and the register checks see the RTL's registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
write_reference $out/reference.v
