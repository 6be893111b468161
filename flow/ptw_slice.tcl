# Slice settings

# Floorplan
set floorplan_kind       slice
set site_name            asap7sc7p5t
set row_height           0.270
set std_util             0.63
set std_util_tolerance   0.03

# Port buffers, the clock tree and timing and hold repair added 17% to the scan netlist's cell area
# in the routed slice at 32 walkers, so the core is sized for the routed area
set routed_area_growth   1.17
set aspect_ratio         1.48
set width_step           1.728
set height_step          0.540

# Outline of release 1.1, kept so that the top's die, floorplan and bump map do not move
set fixed_core           {179.712 120.960}
set core_margin          0.0
set min_north_band       10.8
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25
set macro_halo           1.0
set row_cut_x            1.0
set min_tap_row          14.0

# Macros: TLB ways in face-to-face pairs around logic channels, walk cache between the pairs
set tlb_master           fakeram_256x128
set walk_cache_master    fakeram7_128x64
set tlb_channel          17.0
set min_tlb_channel      14.0

# Pins, west to east on the spine-facing edge; the clock sits at the middle of the edge
set pin_edge             north
set pin_layer            M5
set pin_depth            0.5

# Keep the slice's own wires on the layers beside the pins out of a band along the pin edge,
# so that the top can land its vias on the pins
set pin_band             1.5
set pin_band_layers      {M4 M6}
set pin_groups_west {
  rp_req_valid rp_req_ready rp_req_domain* rp_req_page* rp_req_tag* rp_req_perm*
  rp_cpl_valid rp_cpl_page* rp_cpl_tag* rp_cpl_status*
  rst_n scan_en scan_in* scan_out*
  inv_req inv_kind* inv_domain* inv_page* inv_done
  cfg_hold cfg_idle cfg_table_base* cfg_bucket_bits* cfg_chain_limit*
}
set pin_clock            clk
set pin_groups_east {
  rd_ret_valid rd_ret_walker* rd_ret_resp* rd_ret_data*
  rd_req_cont_valid rd_req_cont_ready rd_req_cont_addr* rd_req_cont_walker*
  rd_req_first_valid rd_req_first_ready rd_req_first_addr* rd_req_first_walker*
  event_*
}

# Layers
set min_signal_layer     M1
set route_min_layer      M2
set max_signal_layer     M6
set max_supply_layer     M6

# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
set grid_pin_layers      {M6}
set rail_width           0.018
set m5_strap             {width 0.120 spacing 0.072 pitch 5.184 offset 0.300}
# The rails reach M5 only where an M5 strap crosses them, so a row that starts at an SRAM's halo is fed from
# its far side. Where the pitch leaves the first strap more than 2.5 um into a TLB channel (3.5 to 4.4 um),
# an extra pair stands 0.5 um inside the row's end: there two clock buffers dropped 0.65% on VDD.
set m5_edge_straps       {71.280 127.440 147.540}
set m6_strap             {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set sram_m5_strap        {width 0.120 spacing 0.072 pitch 2.160 offset 1.000}
set sram_halo            0.5

# Scan: chains by clock domain, with their scan_in and scan_out bits
set scan_enable_port     scan_en
set scan_chains          {clk {0 1 2 3 4 5 6 7}}
set sync_first_stage     *first_stage*

# Threshold-voltage mix: share of cells in SLVT
set max_slvt_share       0.35

# Placement
set buffer_ports         1
set port_buffer_cell     BUFx4_ASAP7_75t_R
set buffered_ports       {}
set buffered_scan_out    0
set place_repair_timing  1
set place_density        0.72

# Clock tree: clk drives the root gate under the clock pin and the input-capture gate under rp_req_valid,
# whose enable comes from that pin 520 ps into the cycle; SRAM clocks hang on the register tree
set clock_port           clk
set clock_entry_gates    {u_root_gate.u_icg clk u_capture_gate.u_icg rp_req_valid}

# Take the SLVT gate there, whose 35 ps setup at SS against the RVT gate's 61 leaves the capture enable room
set clock_entry_gate_cell ICGx1_ASAP7_75t_SL
set clock_root_gate      u_root_gate.u_icg
set clock_hung_macros    {fakeram_256x128 fakeram7_128x64}
set clock_blocks         {}
set macro_clock_pin      clk
set macro_clock_buffer   BUFx12f_ASAP7_75t_L
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_max_slew         45
set cts_max_skew         25
set cts_buffer_distance  35
set port_register_ports  {rp_* rd_* inv_* cfg_* event_* rst_n}

# Timing repair after the tree
set repair_free_ports    {scan_en}
# Hold margins of 20 and 15 ps put six hold buffers, 210 ps at SS, on each root-port input
set setup_margin         10
set hold_repair_before_route 1
set hold_margin          8
set routed_setup_margin  5
set routed_hold_margin   5
# The routed repair times both corners in one session, against a port reference that suits neither alone
# (see the floorplan document). Its hold buffers on paths under this setup slack are taken out afterwards
# where each corner, timed alone as sign-off does, allows.
set trim_setup_below     25

# Routing: clock trunks from M4 up, the platform's capacity adjustment
set clock_min_layer      M4
set routing_adjustment   0.25
set net_layers           {}

# Final: fillers only, after routing
set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}


# Abstract: the least merging of shapes, because the default merged the slice's own wires over its pins
set abstract_bloat_factor 1
