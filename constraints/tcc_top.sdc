# times in ps, capacitance in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "tcc_top.sdc: unknown mode $mode" }

# clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 943
}
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# A slow clock edge makes a stage's delay move with corner and variation, which
# the boundary skew cannot afford: every clock-path pin is held to 100 ps once the trees are
# built. Before that the placer would read the limit against the unbuffered clock nets.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_transition -clock_path 100 [all_clocks]
}

# The flow sets SCAN_FREE to leave scan_en and test_mode untied, so that shift paths get hold repair.
set scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)}]

# test controls
if {!$scan_free} {
    if {$mode eq "shift"} {
        # shift mode: scan enable and test mode are held high by the tester for the whole mode
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    } else {
        # functional mode: no shift, and the clock gates follow their own enables
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port groups
set update_in [get_ports {upd_valid upd_signature[*] upd_ingress_ts[*] upd_egress_ts[*] upd_bytes[*] upd_losses[*]}]
set update_out [get_ports upd_ready]
set time_in [get_ports {tod_ns[*]}]
set export_in [get_ports exp_tready]
set export_out [get_ports {exp_tvalid exp_tdata[*] exp_tlast}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[39]}]
set apb_scan_out [get_ports {scan_out[39]}]
set test_in [get_ports {scan_en test_mode}]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

if {$mode eq "shift"} {
    set core_ports_in [concat $update_in $time_in $export_in $core_scan_in $test_in]
    set core_ports_out [concat $update_out $export_out $core_scan_out]
    set_input_delay {*}$core -max 4000 $core_ports_in
    set_input_delay {*}$core -min 0 $core_ports_in
    set_output_delay {*}$core -max 4000 $core_ports_out
    set_output_delay {*}$core -min 0 $core_ports_out
    set_input_delay {*}$apb -max 4000 [concat $apb_in $apb_scan_in]
    set_input_delay {*}$apb -min 0 [concat $apb_in $apb_scan_in]
    set_output_delay {*}$apb -max 4000 [concat $apb_out $apb_scan_out]
    set_output_delay {*}$apb -min 0 [concat $apb_out $apb_scan_out]
} else {
    # update link
    set_input_delay {*}$core -max 380 $update_in
    set_input_delay {*}$core -min 0 $update_in
    set_output_delay {*}$core -max 380 $update_out
    set_output_delay {*}$core -min 0 $update_out

    # time of day
    set_input_delay {*}$core -max 420 $time_in
    set_input_delay {*}$core -min 0 $time_in

    # export stream
    set_input_delay {*}$core -max 470 $export_in
    set_input_delay {*}$core -min 0 $export_in
    set_output_delay {*}$core -max 470 $export_out
    set_output_delay {*}$core -min 0 $export_out

    # apb
    set_input_delay {*}$apb -max 4000 $apb_in
    set_input_delay {*}$apb -min 0 $apb_in
    set_output_delay {*}$apb -max 4000 $apb_out
    set_output_delay {*}$apb -min 0 $apb_out

    # scan, 30 percent of each chain's clock
    set core_scan_budget [expr {ceil(0.3 * $core_period)}]
    set apb_scan_budget [expr {ceil(0.3 * $apb_period)}]
    set_input_delay {*}$core -max $core_scan_budget [concat $core_scan_in $test_in]
    set_input_delay {*}$core -min 0 [concat $core_scan_in $test_in]
    set_output_delay {*}$core -max $core_scan_budget $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
    set_input_delay {*}$apb -max $apb_scan_budget $apb_scan_in
    set_input_delay {*}$apb -min 0 $apb_scan_in
    set_output_delay {*}$apb -max $apb_scan_budget $apb_scan_out
    set_output_delay {*}$apb -min 0 $apb_scan_out
}

# crossings and raw resets
set crossing_bound 943

# core_clk and apb_clk are asynchronous: every path between them ends on a synchronizer or on data held
# stable by a request and acknowledge handshake, so it is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The raw resets are asynchronous at the pins and enter only reset synchronizers. Each is clocked by its
# own domain at no delay so that every input has a clock, and the bound below governs its paths.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
# raw resets: bounded by one core period, no hold check, as they are asynchronous to both clocks
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] $crossing_bound
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# The flow leaves the test controls free only to repair hold on the shift paths. They are constant in
# every mode that is signed off, and the shift paths have 10 ns for setup, so the flow leaves the setup of
# the test controls and of the scan inputs of the flops untimed. After the tree the controls' input delay
# would also count the core clock's latency.
if {$scan_free} {
    set_false_path -setup -from $test_in
    set_false_path -setup -to [get_pins -quiet */SI]
}
