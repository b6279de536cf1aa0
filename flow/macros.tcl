# macro pins sit on M4 tracks only when the macro's origin is on the M4 pitch
set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

# find the macros
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        dict lappend macros $master $inst
    }
}
foreach {master count} {fakeram7_256x256 4 fakeram7_256x32 4 fakeram_256x64 4 fakeram7_64x256 1} {
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    if {$found != $count} {
        error "found $found instances of $master, expected $count"
    }
}

# data tiles by index
set tiles [dict create]
foreach {master kind} {fakeram7_256x256 data fakeram7_256x32 secded fakeram_256x64 bch} {
    foreach inst [dict get $macros $master] {
        if {![regexp $tile_index_pattern [$inst getName] -> index]} {
            error "no tile index in [$inst getName]"
        }
        if {[dict exists $tiles $index $kind]} {
            error "two $kind macros in tile $index"
        }
        dict set tiles $index $kind $inst
    }
}
if {[lsort [dict keys $tiles]] ne [lsort [dict keys $tile_places]]} {
    error "tile indexes [dict keys $tiles] do not match the tile places"
}

# signal pins of every macro lie on the master's west edge, so R0 faces west and MY faces east
proc pin_edge {inst} {
    set box [$inst getBBox]
    expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}
}

proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# tiles: the data macro faces its SEC-DED over BCH column across the channel, data macros at the core's sides
# the two column macros stand a small gap apart, because the lowest SEC-DED pin lies 48 nm above the top
# of the BCH macro's M4 obstruction when they abut, and no wire can reach it at legal spacing
set north_y [snap_down [expr {$core_top - $data_height}] $track_pitch]
set south_y [snap_up $core_bottom $track_pitch]
dict for {index place} $tile_places {
    lassign [split $place _] row side
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    set bch_y [expr {$row eq "north" ? $y - $column_gap : $y}]
    set secded_y [expr {$bch_y + $bch_height + $column_gap}]
    if {$side eq "west"} {
        set data_x [snap_up $core_left $site_width]
        set column_x [snap_up [expr {$data_x + $data_width + $tile_channel}] $site_width]
        place_macro_at [dict get $tiles $index data] $data_x $y MY
        place_macro_at [dict get $tiles $index bch] $column_x $bch_y R0
        place_macro_at [dict get $tiles $index secded] $column_x $secded_y R0
    } else {
        set data_x [snap_down [expr {$core_right - $data_width}] $site_width]
        set column_x [snap_down [expr {$data_x - $tile_channel - $bch_width}] $site_width]
        place_macro_at [dict get $tiles $index data] $data_x $y R0
        place_macro_at [dict get $tiles $index bch] $column_x $bch_y MY
        place_macro_at [dict get $tiles $index secded] [expr {$column_x + $bch_width - $secded_width}] $secded_y MY
    }
}

# tag macro in the middle band, behind the input stage, pins facing the centre
set band_bottom [expr {$south_y + $data_height}]
set band_top $north_y
set tag [lindex [dict get $macros fakeram7_64x256] 0]
place_macro_at $tag [snap_up [expr {$core_left + $input_stage_width}] $site_width] \
    [snap_down [expr {($band_bottom + $band_top - $tag_height) / 2}] $track_pitch] MY
