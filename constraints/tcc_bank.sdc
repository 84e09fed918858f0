# times in ps, capacitance in fF
set bank_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set bank_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set bank_mode $::SIGNOFF_MODE }
if {$bank_mode ni {func shift}} { error "tcc_bank.sdc: unknown mode $bank_mode" }

# The flow sets SCAN_FREE to leave scan_en and test_mode untied, so that shift paths get hold repair.
set bank_scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)}]

# core_clk
set bank_period [expr {$bank_mode eq "shift" ? 10000.0 : 943.0}]
create_clock -name core_clk -period $bank_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
# Ideal clocks carry no edge to hold: the limit applies once the tree is built, and before it
# the placer would read it against the unbuffered clock net.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_transition -clock_path 100 [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64}]

# test controls
if {!$bank_scan_free} {
  if {$bank_mode eq "func"} {
    # functional mode: scan shift off and clock gates under their own enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  } else {
    # shift mode: every scan flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# port drivers and loads
# The timing views are written with VIEW_NO_DRIVERS set: a driving cell would
# be counted into every arc of the model, and the top times its own drivers.
if {![info exists ::env(VIEW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set bank_outside [at_mean_arrival core_clk]
set bank_data_in [get_ports -filter "direction == input" {stb_* cfg_* walk_* bex_credit core_rst_n}]
set bank_data_out [get_ports -filter "direction == output" {stb_credit walk_credit bex_*}]
set bank_scan_in [get_ports {scan_en test_mode scan_in[*]}]
set bank_scan_out [get_ports {scan_out[*]}]
if {$bank_mode eq "func"} {
  # Each bank port meets a register of the top within one cycle, in the channel
  # pipeline or in the export arbiter. The top's placed paths to and from the
  # bank's pins need 329 ps in and 308 ps out at SS with ideal clocks; with 30 ps
  # of skew between the two trees and 50 ps for routing the outside takes 410 ps
  # of each input and 390 ps of each output, and the bank keeps the rest. Every
  # minimum is 0, the earliest the top's registers can change.
  set_input_delay {*}$bank_outside -max 410 $bank_data_in
  set_input_delay {*}$bank_outside -min 0 $bank_data_in
  set_output_delay {*}$bank_outside -max 390 $bank_data_out
  set_output_delay {*}$bank_outside -min 0 $bank_data_out

  # scan ports
  set_input_delay {*}$bank_outside -max [expr {0.30 * $bank_period}] $bank_scan_in
  set_input_delay {*}$bank_outside -min 0 $bank_scan_in
  set_output_delay {*}$bank_outside -max [expr {0.30 * $bank_period}] $bank_scan_out
  set_output_delay {*}$bank_outside -min 0 $bank_scan_out
} else {
  # shift
  set_input_delay {*}$bank_outside -max 4000 [concat $bank_data_in $bank_scan_in]
  set_input_delay {*}$bank_outside -min 0 [concat $bank_data_in $bank_scan_in]
  set_output_delay {*}$bank_outside -max 4000 [concat $bank_data_out $bank_scan_out]
  set_output_delay {*}$bank_outside -min 0 [concat $bank_data_out $bank_scan_out]
}
