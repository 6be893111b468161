# Slice timing constraints

# Pick the mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "constraints/ptw_slice.sdc: unknown mode $sdc_mode (func or shift)"
}

# Core clock
set clk_period [dict get {func 909 shift 10000} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Derate the SRAMs by 10% because they have a typical view only.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# Hold the scan enable of each mode.
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift off, clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set request_in [get_ports {rp_req_valid rp_req_domain* rp_req_page* rp_req_tag* rp_req_perm*}]
set request_out [get_ports {rp_req_ready rp_cpl_*}]
set read_ready_in [get_ports {rd_req_cont_ready rd_req_first_ready}]
set read_request_out [get_ports {rd_req_cont_valid rd_req_cont_addr* rd_req_cont_walker* rd_req_first_valid rd_req_first_addr* rd_req_first_walker*}]
set spine_in [get_ports {rst_n rd_ret_* inv_req inv_kind* inv_domain* inv_page* cfg_table_base* cfg_bucket_bits* cfg_chain_limit* cfg_hold}]
set spine_out [get_ports {inv_done cfg_idle event_*}]
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]

# Drive and load the ports like the top-level wiring.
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

# Inputs from the spine's registers change no sooner than 15 ps after the mean at FF: measured at the
# top, they change 25 ps (configuration) to 44 ps (read ready) after it, and a slice may stand up to
# 10 ps late against the spine once its branch is balanced
set spine_min 15

# Root-port requests and completions, from the top's 410 ps and its measured links (see the floorplan)
set_input_delay {*}$core -max 580 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 650 $request_out
set_output_delay {*}$core -min 0 $request_out

# Read requests to the spine
set_input_delay {*}$core -max 600 $read_ready_in
set_input_delay {*}$core -min $spine_min $read_ready_in
set_output_delay {*}$core -max 450 $read_request_out
set_output_delay {*}$core -min 0 $read_request_out

# Reset, read returns, invalidation, configuration and events
set_input_delay {*}$core -max 300 $spine_in
set_input_delay {*}$core -min $spine_min $spine_in
set_output_delay {*}$core -max 300 $spine_out
set_output_delay {*}$core -min 0 $spine_out

# Scan chains
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core -max $scan_budget $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max $scan_budget $scan_out_ports
set_output_delay {*}$core -min 0 $scan_out_ports
