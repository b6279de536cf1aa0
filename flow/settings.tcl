set top llc_bank

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
# timing corners from the clock tree on, each with the suffix of its Liberty files
set corners {slow SS fast FF}

# floorplan
set core_utilization 0.53
# core width in um, fixed at RTL freeze from the frozen design's area at 53% utilization
set frozen_core_width 199.206
set die_margin 2.16
set tile_channel 20.0
set column_gap 0.48
set band_margin 8.6
set input_stage_width 20.0
set macro_halo 2.0
set tap_distance 25
set tile_places {0 north_west 1 north_east 2 south_west 3 south_east}
set tile_index_pattern {^[^0-9]*([0-9]+)}
set input_stage_prefix u_req_stage.

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_spacing_tracks 2

# power grid
set bump_pitch 50.0
set bump_offset 25.0
set top_strap_pitch 12.5
set top_strap_width 2.0
set top_strap_spacing 2.0
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# global placement
set place_density 0.62

# spare cells: each cluster stands at the middle of its unit's flops and holds that many groups of gates
# and that many scan flops on the unit's clock
set spare_vt R
set spare_group {INVx1 4 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AND3x1 1 OR3x1 1 AO21x1 2 OA21x2 1 AOI22x1 1
    AND4x1 2 OR4x1 4 AND5x1 1 XOR2x1 1}
set spare_ties_low 4
set spare_flops 2
set spare_group_pitch 4.0
set spare_clusters {
    registers   {u_bank_regs.*}                 7 clk
    ring_node   {u_ring_node.*}                 1 ring_clk
    issue       {u_issue_control.*}             1 clk
    tag_lookup  {u_tag_lookup.*}                2 clk
    request     {u_req_stage.*}                 1 clk
    response    {u_rsp_queue.*}                 2 clk
    tile_0      {g_tile??0??.u_data_tile.*}     1 clk
    tile_1      {g_tile??1??.u_data_tile.*}     1 clk
    tile_2      {g_tile??2??.u_data_tile.*}     1 clk
    tile_3      {g_tile??3??.u_data_tile.*}     1 clk
    bch_lane_0  {u_bch_unit.g_lane??0??.*}      1 clk
    bch_lane_1  {u_bch_unit.g_lane??1??.*}      1 clk
}

# scan
set scan_chain_count 16
set ring_scan_chains {15}
set test_controls {scan_en test_mode}

# clock tree
set macro_clock_pin clk
set macro_clock_gate ICGx8DC_ASAP7_75t_L
set macro_hang_levels 3
set clock_max_skew 40
set clock_max_slew 70
# SLVT buffers keep the insertion delay under the 300 ps at SS that the east output registers allow, for about
# 10 uW more leakage than LVT ones
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}
set east_registers {u_rsp_queue.rsp_data* u_rsp_queue.rsp_status* u_rsp_queue.rsp_valid*}
set hold_margin 5
# hold uncertainty of the first flop of each chain: the constraints' 8 ps and 15 ps more
set port_hold_uncertainty 23
# hold uncertainty of the other registers that input ports feed: 8 ps and 5 ps more
set input_hold_uncertainty 13

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set electrical_margin 10
set detail_route_iterations 64

# fill of each threshold voltage, so that a gap takes the implant of its neighbours, and no decap cells,
# which break spacing to routed wires
set fill_masters {}
foreach vt $vt_tags {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# scripted ECO
# hold slack of at least 10 ps at FF leaves the chip's flat timing room inside the bank; it is mended after
# routing, on the extraction, since a 12 ps margin ahead of the tree put 1,900 more hold buffers into the
# layout, among them 150 ps of them on rsp_ready's paths that sign-off found 50 ps long
set eco_hold_margin 12

# leakage
# a cell moves one step up in threshold voltage only while every path through it keeps this much setup and
# this much hold slack at every corner, in both modes
set vt_swap_setup_margin 40
# hold keeps 1 ps over the 10 ps target, which sign-off read within 0.1 ps of the flow on the third layout
set vt_swap_hold_margin 11
# rounds for each flavour pair, each over a slice of the cells, so that one round moves few cells of any path
set vt_swap_rounds 16
