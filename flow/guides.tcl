proc registers_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no registers named $prefix*"
    }
    return $found
}
proc add_guide {name box members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "guide $name: [llength $members] registers"
}

# tile registers between the pin edges of their macros
dict for {index members} $tiles {
    set data [dict get $members data]
    set column [dict get $members bch]
    set edges [lsort -real [list [expr {[pin_edge $data] / double($dbu)}] [expr {[pin_edge $column] / double($dbu)}]]]
    set rows [$data getBBox]
    set prefix [join [lrange [split [$data getName] .] 0 end-2] .].
    add_guide tile_$index [list [expr {[lindex $edges 0] + $macro_halo}] [expr {[$rows yMin] / double($dbu)}] \
        [expr {[lindex $edges 1] - $macro_halo}] [expr {[$rows yMax] / double($dbu)}]] [registers_named $prefix]
}

# input stage west of the tag macro
add_guide input_stage [list $core_left $band_bottom [expr {[[$tag getBBox] xMin] / double($dbu) - $macro_halo}] $band_top] \
    [registers_named $input_stage_prefix]
