# Wire parasitics of a placed level, estimated from placement and written as
# SPEF, so that flat timing can run before the routed layouts exist. Clock nets
# take the signal wire values, since no clock is defined here.

foreach lef $::env(ESTIMATE_LEFS) { read_lef $lef }
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_def $::env(ESTIMATE_DEF)
source $::env(ESTIMATE_PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)] || [file size $::env(ESTIMATE_SPEF)] == 0} {
  puts "estimate_parasitics: FAIL no SPEF written"
  exit 1
}
puts "estimate_parasitics: wrote $::env(ESTIMATE_SPEF)"
