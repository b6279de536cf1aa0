set top llc_bank

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# floorplan
set core_utilization 0.53
# the core width follows the synthesized cell area until RTL freeze, and is then written here in um
set frozen_core_width ""
set die_margin 2.16
set tile_channel 20.0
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
set top_strap_width 1.6
set top_strap_spacing 2.0
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# global placement
set place_density 0.62

# scan
set scan_chain_count 16
set ring_scan_chains {15}
