set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $top
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site_object [$library findSite $site]
    if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [master_size fakeram7_256x256] data_width data_height
lassign [master_size fakeram7_256x32] secded_width secded_height
lassign [master_size fakeram_256x64] bch_width bch_height
lassign [master_size fakeram7_64x256] tag_width tag_height
lassign [master_size $tap_master] tap_width

# taps cover one tap width in every tap distance of each row, endcaps aside
set tap_share [expr {$tap_width / $tap_distance}]
set band_height [expr {$tag_height + 2 * $band_margin}]
set core_height [snap_up [expr {2 * $data_height + $band_height}] $row_height]
set core_width [snap_up [expr {($cell_area + $macro_area) / ($core_utilization - $tap_share) / $core_height}] $site_width]
if {$frozen_core_width ne ""} {
    set core_width $frozen_core_width
}
set tile_width [expr {$data_width + $tile_channel + $bch_width}]
if {$core_width < 2 * $tile_width + 14.0} {
    error "core width $core_width um leaves no room between the tiles"
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/grid.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/guides.tcl

check_macros
check_supplies
check_constrained

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
