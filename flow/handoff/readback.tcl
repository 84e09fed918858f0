source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/ports.tcl
flow_stage_start

# The parent reads the block as an integrator does: its abstract, its view of one corner and the
# hand-off SDC, with nothing of its layout.
set parent [flow_env READBACK_PARENT]
set report [flow_env READBACK_REPORT]
read_lef $flow_platform/lef/asap7_tech_1x_201209.lef
read_lef [flow_env READBACK_LEF]
read_liberty [flow_env READBACK_LIB]
foreach lib [flow_env READBACK_CELL_LIBS] { read_liberty $lib }
read_verilog [flow_env READBACK_NETLIST]
link_design $parent
checks_strict_queries
read_sdc [flow_env READBACK_SDC]

handoff_port_report $report

# endpoints left without a check
check_setup -verbose -unconstrained_endpoints > $report.unconstrained
set stream [open $report.unconstrained]
set text [read $stream]
close $stream
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count
set stream [open $report a]
puts $stream "unconstrained $count"
close $stream
puts "readback: [flow_env READBACK_SDC] $count unconstrained endpoints"

flow_stage_end readback
