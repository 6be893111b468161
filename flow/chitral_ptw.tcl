# Top settings

# Floorplan
set floorplan_kind       top
set site_name            asap7sc7p5t
set row_height           0.270
set slice_master         ptw_slice
# The channel is at least this wide and makes the column pitch a multiple of the M5 strap pitch,
# so that the spine's M5 straps line up with the slices' and leave their pins free
set slice_channel        1.728
set slice_pin_band       2.0
set slice_closed_layers  {M1 M2 M3 M4 M5 M6}
set slice_pin_layer      M5
set max_slice_channel    12.0
set slice_x_step         1.728
set width_step           1.728
set height_step          0.540
set spine_util           0.45
set min_spine_height     43.2
set core_margin          0.0
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25
set macro_halo           1.0

# Cut the rows in the channels between slices: cells there would have no taps, and repair
# buffers placed there drew the root-port wires into the channels
set row_cut_x            $max_slice_channel
set min_tap_row          14.0

# Pins
set pin_depth            1.0
set south_pin_layer      M7
set north_pin_layer      M7
set west_pin_layer       M6
set root_port_pins {
  rp@_req_valid rp@_req_ready rp@_req_domain* rp@_req_page* rp@_req_tag* rp@_req_perm*
  rp@_cpl_valid rp@_cpl_page* rp@_cpl_tag* rp@_cpl_status*
}
set axi_pins {
  axi_arvalid axi_arready axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst*
  axi_rvalid axi_rready axi_rdata* axi_rid* axi_rresp* axi_rlast
}
set west_pins {
  reg_rdata* reg_ack reg_wdata* reg_addr* reg_write reg_req reg_rst_n reg_clk
  clk rst_n scan_en test_mode scan_in* scan_out*
}

# Layers: M7 only over the slices, M8 and M9 for power
set min_signal_layer     M1
set route_min_layer      M2
set max_signal_layer     M7
set max_supply_layer     M9

# Power grid: spine rails and straps, M7 landing on the slices' M6 pins, M8 and M9 mesh
set grid_pin_layers      {}
set rail_width           0.018
set m5_strap             {width 0.120 spacing 0.072 pitch 5.184 offset 0.300}
set m6_strap             {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}

# M7 takes the widest width that its width table allows. The pitch divides the 181.44 um column
# pitch, so that every slice gets the same landing, and the offset puts a VSS and VDD pair either
# side of the slices' middle. The first strap of a pair is VSS, and the offset is its centre line.
set m7_strap             {width 0.544 spacing 0.192 pitch 4.320 offset 3.088}

# M8 and M9 at their 2.0 um maximum width and 1.0 um spacing, so each net covers a third of the layer.
# The outer straps stay 0.5 um inside the die, because at its edge the M8 to M9 vias' enclosure crossed it.
set m8_strap             {width 2.000 spacing 1.000 pitch 6.000 offset 1.500}
set m9_strap             {width 2.000 spacing 1.000 pitch 6.000 offset 1.500}
set m6_m7_cut_pitch      {0.078 0.078}
set m8_m9_cut_pitch      {0.114 0.114}
set slice_halo           0.0

# Scan: the spine's own chains; the slices' chains pass through their own pins
set scan_enable_port     scan_en
set scan_chains          {clk {48 49 50} reg_clk {51}}
set sync_first_stage     *first_stage*

# Threshold-voltage mix: share of cells in SLVT
set max_slvt_share       0.35

# Placement
set buffer_ports         0
set port_buffer_cell     BUFx4_ASAP7_75t_R
set buffered_ports       {axi_* reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_rst_n rst_n scan_en test_mode}
# The slices' scan chains pass through the top from pin to pin: buffer those ports too
for {set chain 0} {$chain < 48} {incr chain} {
  lappend buffered_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set keep_port_buffers    1
set buffered_scan_out    1
set place_repair_timing  1
set link_ports           {rp*}
set link_buffer          BUFx12f_ASAP7_75t_SL
set place_density        0.60

# Clock tree: clk from the west edge along the spine to the slice pins and the spine's registers
set clock_port           clk
set clock_entry_gates    {}
set clock_root_gate      {}
set clock_hung_macros    {}

# The slices hang on branches of their own: a chain of trunk buffers along the spine to each column, then
# padding buffers, so that a slice's registers (its pin plus its own insertion) meet the spine's mean arrival
set clock_blocks         {ptw_slice}
set block_clock_pin      clk
# The trunk in LVT, like the pads and the slices' own trees. In SLVT it cut the insertion at SS by 49 ps,
# but the east columns, whose branches are mostly trunk, then came 20 to 32 ps late at FF against the
# spine once balanced at SS, and the spine's outputs lost that much hold in flat timing.
set trunk_buffer         BUFx16f_ASAP7_75t_L
set trunk_step           60.0
set pad_buffer           BUFx4_ASAP7_75t_L
set block_balance_tolerance 8.0
# Pads that the routed balance may add, from the slowest
set balance_buffers      {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set macro_clock_pin      clk
set macro_clock_buffer   BUFx8_ASAP7_75t_L
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_max_slew         45
set cts_max_skew         25
set cts_buffer_distance  50
set port_register_ports  {axi_*}

# Timing repair after the tree; the top has room, so setup repair may spend 20% of area for 1% of the period
set repair_area_per_period 20
set repair_free_ports    {scan_en test_mode}
set setup_margin         10
# Hold is repaired on the routed top alone: repairs on estimated wires put up to six hold buffers
# (100 ps at SS) on root-port completions that had 100 ps of hold in hand once routed
set hold_repair_before_route 0
set hold_margin          8
set routed_setup_margin  5
# Flat timing reads hold across the slice pins about 5 ps worse at FF than the slice views do
set routed_hold_margin   12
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
