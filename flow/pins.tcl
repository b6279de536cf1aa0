set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# ports by interface edge
set edges [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        req_* { dict lappend edges west $name }
        rsp_* { dict lappend edges east $name }
        ring_* - scan_* - test_mode { dict lappend edges south $name }
        clk - rst_n { dict lappend edges north $name }
        default { error "port $name has no edge" }
    }
}
dict for {edge names} $edges {
    puts "pins: $edge [llength $names]"
}

# request and response pins face the middle band, ring and test pins the south gap between the columns
set band_pins "$band_bottom-$band_top"
set_io_pin_constraint -pin_names [dict get $edges west] -region left:$band_pins
set_io_pin_constraint -pin_names [dict get $edges east] -region right:$band_pins
set gap_left [expr {$core_left + $tile_width + $macro_halo}]
set gap_right [expr {$core_right - $tile_width - $macro_halo}]
set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:$gap_left-$gap_right

# core clock and reset at the middle of the north edge, on M5 tracks
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch [expr {[$m5 getPitch] / double($dbu)}]
set centre_x [expr {[snap_down [expr {$die_width / 2}] $m5_pitch] + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $centre_x $die_height] -pin_size {0.024 0.6} \
    -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre_x - 1.008}] $die_height] \
    -pin_size {0.024 0.6} -force_to_die_boundary

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
