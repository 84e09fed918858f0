source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/ports.tcl
flow_stage_start

# Sign-off's timer on the final layout, one corner and one mode a session, so that the reference
# registers and their arrivals are the ones sign-off takes.
set mode [flow_env HANDOFF_MODE]
set name ${flow_design}_${mode}_$flow_corner
foreach lef [flow_lef_files] { read_lef $lef }
set bank_lef [flow_env HANDOFF_BANK_LEF none]
if {$bank_lef ne "none"} { read_lef $bank_lef }
foreach lib [flow_liberty_files $flow_corner] { read_liberty $lib }
if {$bank_lef ne "none"} { read_liberty [flow_env HANDOFF_BANK_LIB] }
read_def [flow_env HANDOFF_DEF]
read_spef [flow_env HANDOFF_SPEF]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]

# port slack of the flat level against its own budgets, for the read-back
handoff_port_report [flow_env HANDOFF_WORK]/${name}_ports.txt

# Budgets count from a reference register's clock arrival, which the SDC names by its pin. For
# the parent each delay takes that arrival as a number, late for maxima and early for minima, as
# the timer takes it.
set written [flow_env HANDOFF_WORK]/${name}_written.sdc
write_sdc -digits 4 $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream

set sdc [open [flow_env HANDOFF_OUT]/$name.sdc w]
puts $sdc "# written by flow/handoff/sdc.tcl from the final layout of $flow_design, mode $mode, corner $flow_corner"
puts $sdc "# times in ps, capacitance in fF; clocks propagated, since the views time from the block's pins"
set resolved 0
set dropped 0
foreach line $lines {
    if {$line eq "" || [string match #* $line] || [string match current_design* $line]} continue

    # constraints on the level's own cells and pins stay inside its views
    if {[regexp {get_pins|get_cells|get_lib_cells} $line] && ![regexp {\-reference_pin} $line]} {
        incr dropped
        continue
    }

    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command delay middle pin rest]} {
        set side [expr {[regexp { -min } " $middle "] ? "min" : "max"}]
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f %s %s" $command $delay $middle $rest]
        incr resolved
    }
    puts $sdc $line
}
close $sdc
puts "sdc: $name.sdc with $resolved port delays resolved, $dropped lines on the level's own objects left out"

flow_stage_end sdc_$name
