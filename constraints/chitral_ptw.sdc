# Top-level timing constraints

# Pick the mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "constraints/chitral_ptw.sdc: unknown mode $sdc_mode (func or shift)"
}

# Core and register clocks
set clk_period [dict get {func 909 shift 10000} $sdc_mode]
set reg_clk_period [dict get {func 5000 shift 10000} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Hold the test controls of each mode.
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift off, clock gates follow their enables, resets come through their synchronizers.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: scan flops take their scan inputs, clock gates are open, and the tester drives the resets past the synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Port groups
set root_in [get_ports {rp*_req_valid rp*_req_domain* rp*_req_page* rp*_req_tag* rp*_req_perm*}]
set root_out [get_ports {rp*_req_ready rp*_cpl_*}]
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]

# Split the scan ports by domain (bit 51 is the register clock's chain)
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 51} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set register_scan_in [get_ports {scan_in[51]}]
set register_scan_out [get_ports {scan_out[51]}]

# Drive and load the ports
# Timing views are written with sdc_skip_drivers set (Tcl or environment), because the view would count the clock port's driver into every arc.
set skip_drivers [expr {[info exists ::sdc_skip_drivers] && $::sdc_skip_drivers}]
if {[info exists ::env(SDC_SKIP_DRIVERS)] && $::env(SDC_SKIP_DRIVERS) eq "1"} {
    set skip_drivers 1
}
if {!$skip_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Root-port links
set_input_delay {*}$core -max 410 $root_in
set_input_delay {*}$core -min 0 $root_in
set_output_delay {*}$core -max 410 $root_out
set_output_delay {*}$core -min 0 $root_out

# AXI4 read master
set_input_delay {*}$core -max 455 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 455 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Register port
set_input_delay {*}$register -max 2000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2000 $register_out
set_output_delay {*}$register -min 0 $register_out

# Scan chains. In functional mode their pins carry nothing that the tester samples, so they keep
# only a bound of 10% of the period, which the wires from the east slices to the west edge meet.
if {$sdc_mode eq "shift"} {
    set scan_share 0.3
} else {
    set scan_share 0.1
}
set scan_budget [expr {$scan_share * $clk_period}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set register_scan_budget [expr {$scan_share * $reg_clk_period}]
set_input_delay {*}$register -max $register_scan_budget $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max $register_scan_budget $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out

# Resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# Bound each asynchronous reset by its own clock's period and drop its hold check. In func it reaches only its synchronizer's
# first stage, and in shift it passes the synchronizer to the reset logic, where the tester holds it steady around the edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
set crossing_bound [expr {min($clk_period, $reg_clk_period)}]
set request_first_stage [get_cells u_register_bridge.u_request_sync.first_stage*]
set status_first_stages [get_cells u_register_bridge.u_status_sync.first_stage*]
set held_command [get_cells {u_register_bridge.hold_code* u_register_bridge.hold_data*}]
set held_result [get_cells u_register_bridge.counter_result*]

# Bound the command request level into its synchronizer by the faster clock's period and drop its hold check,
# because the two clocks have no fixed phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $request_first_stage
set_false_path -hold -from [get_clocks reg_clk] -to $request_first_stage

# Bound the core's busy, acknowledge and status levels into their synchronizers the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $status_first_stages
set_false_path -hold -from [get_clocks clk] -to $status_first_stages

# Bound the held command code and data into the core by the faster clock's period and drop their hold checks.
# They stay still from before the request rises until the acknowledge has come back.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_command -to [get_clocks clk]
set_false_path -hold -from $held_command -to [get_clocks clk]

# Bound the held counter value into the register block the same way. It is loaded before the acknowledge
# rises and stays until the next command.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_result -to [get_clocks reg_clk]
set_false_path -hold -from $held_result -to [get_clocks reg_clk]
