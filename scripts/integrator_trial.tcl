source [file join [file dirname [info script]] .. flow settings.tcl]
set view_dir $::env(VIEW_DIR)
set trial_dir $::env(TRIAL_DIR)
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set view $::env(TRIAL_VIEW)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view_name llc_bank_${mode}_$corner

read_lef $tech_lef
if {$view eq "netlist"} {
    # the routed netlist and its parasitics, timed flat from the cells' and SRAMs' own views
    foreach vt $vt_tags {
        read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach vt $vt_tags {
        foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
    read_verilog $view_dir/llc_bank.v
    link_design llc_bank
    read_spef $view_dir/llc_bank.spef
} else {
    # the bank as one cell, with the port drivers of its constraints, and the SRAM views that its derates name
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_R_1x_*.lef]
    read_lef $view_dir/llc_bank.lef
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib*]
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
    read_liberty $view_dir/$view_name.lib

    # a wrapper that puts every signal pin of the abstract on a port of the same name
    set master [[ord::get_db] findMaster llc_bank]
    set widths {}
    set directions {}
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set name [$pin getName]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$pin getIoType]]
        dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
    }
    set declarations {}
    set connections {}
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend declarations "    [dict get $directions $name] $range$name"
        lappend connections "        .$name\($name\)"
    }
    set wrapper [open $trial_dir/llc_bank_trial.v w]
    puts $wrapper "module llc_bank_trial (\n[join $declarations ,\n]\n);\n    llc_bank u_bank (\n[join $connections ,\n]\n    );\nendmodule"
    close $wrapper
    read_verilog $trial_dir/llc_bank_trial.v
    link_design llc_bank_trial

    # die of the bank's own size, with the bank at its origin
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
    place_macro -macro_name u_bank -location {0 0} -orientation R0 -exact
    set die [[ord::get_db_block] getDieArea]
    set outline [[[ord::get_db_block] findInst u_bank] getBBox]
    puts [format "die %.3f x %.3f um, bank from %.3f %.3f to %.3f %.3f um" [expr {double([$die dx]) / $dbu}] \
        [expr {double([$die dy]) / $dbu}] [expr {double([$outline xMin]) / $dbu}] [expr {double([$outline yMin]) / $dbu}] \
        [expr {double([$outline xMax]) / $dbu}] [expr {double([$outline yMax]) / $dbu}]]
    if {[$outline xMin] != [$die xMin] || [$outline yMin] != [$die yMin] || [$outline xMax] != [$die xMax]
            || [$outline yMax] != [$die yMax]} {
        error "the bank does not fill the die"
    }
}

# the view's constraints at this corner, whose derates also apply to the model's delay arcs, while its
# checks hold them already
set ::bank_corner $corner
read_sdc $view_dir/llc_bank_$mode.sdc
set_propagated_clock [all_clocks]

# slack at every port beside the flat layout's, and the worst of each group
set optimism_limit 5.0
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
}
set channel [open $view_dir/$view_name.ports.tsv]
set flat [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
if {![llength $flat]} {
    error "no port slack of the flat layout in $view_dir/$view_name.ports.tsv"
}

set columns {view mode corner port group setup setup_layout setup_change hold hold_layout hold_change}
set port_table [open $trial_dir/${view_name}_$view.ports.tsv w]
puts $port_table [join $columns \t]
set optimistic {}
set largest {}
set groups {}
foreach line $flat {
    lassign [split $line \t] port group flat_setup flat_hold
    set row [list $view $mode $corner $port $group]
    foreach check {max min} name {setup hold} flat_slack [list $flat_setup $flat_hold] {
        set slack none
        if {[dict exists $ports $port]} {
            set value [get_property [dict get $ports $port] slack_$check]
            if {abs($value) < 1e20} {
                set slack [format %.1f $value]
            }
        }
        set change -
        if {$slack ne "none" && $flat_slack ne "none"} {
            set change [format %+.1f [expr {$slack - $flat_slack}]]
            if {![dict exists $largest $name] || $change > [lindex [dict get $largest $name] 0]} {
                dict set largest $name [list $change $port]
            }
            if {$change > $optimism_limit} {
                lappend optimistic "$port $name in $mode at $corner: $change ps ($slack against $flat_slack ps)"
            }
        } elseif {$flat_slack ne "none"} {
            set reason [expr {[dict exists $ports $port] ? "no check" : "no port"}]
            lappend optimistic "$port $name in $mode at $corner: $reason, where the layout has $flat_slack ps"
        }
        lappend row $slack $flat_slack $change
        foreach source {view layout} value [list $slack $flat_slack] {
            if {$value eq "none"} continue
            set key [list $group $name $source]
            if {![dict exists $groups $key] || $value < [dict get $groups $key]} {
                dict set groups $key $value
            }
        }
    }
    puts $port_table [join $row \t]
}
close $port_table

set failing {}
set table [open $trial_dir/${view_name}_$view.tsv w]
puts $table [join {view mode corner group setup setup_layout setup_change hold hold_layout hold_change} \t]
foreach group [lsort -unique [lmap line $flat {lindex [split $line \t] 1}]] {
    set row [list $view $mode $corner $group]
    foreach name {setup hold} {
        set slacks {}
        foreach source {view layout} {
            set key [list $group $name $source]
            lappend slacks [expr {[dict exists $groups $key] ? [dict get $groups $key] : "none"}]
        }
        set change [expr {"none" in $slacks ? "-" : [format %+.1f [expr {[lindex $slacks 0] - [lindex $slacks 1]}]]}]
        lappend row {*}$slacks $change
        if {[lindex $slacks 0] ne "none" && [lindex $slacks 0] < 0} {
            lappend failing "$group $name [lindex $slacks 0] ps"
        }
    }
    puts $table [join $row \t]
}
close $table

dict for {name entry} $largest {
    puts [format "largest change of %s slack from the %s of %s at %s: %s ps at %s" $name $view $mode $corner {*}$entry]
}
foreach entry $optimistic {
    puts "optimistic $view: $entry"
}

# the bank must meet its own budgets from its views, and no port may read better than the flat layout
if {[llength $failing]} {
    puts "negative slack from the $view of $mode at $corner: [join $failing {, }]"
}
if {[llength $failing] || [llength $optimistic]} {
    error "the $view of $mode at $corner fails at [llength $failing] groups and [llength $optimistic] ports"
}
