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

# worst slack at each group of ports, beside the flat layout's
set flat [open $view_dir/$view_name.ports.tsv]
set table [open $trial_dir/${view_name}_$view.tsv w]
puts $table [join {view mode corner group setup setup_layout setup_change hold hold_layout hold_change} \t]
foreach line [split [string trim [read $flat]] \n] {
    lassign [split $line \t] group side ports flat_setup flat_hold
    set row [list $view $mode $corner $group]
    foreach check {max min} flat_slack [list $flat_setup $flat_hold] {
        set path [lindex [find_timing_paths -$side [get_ports $ports] -path_delay $check -sort_by_slack] 0]
        set slack [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
        set change [expr {[string is double -strict $slack] && [string is double -strict $flat_slack] ?
            [format %+.1f [expr {$slack - $flat_slack}]] : "-"}]
        lappend row $slack $flat_slack $change
        if {[string is double -strict $slack] && $slack < 0} {
            lappend failing "$group [dict get {max setup min hold} $check] $slack ps"
        }
    }
    puts $table [join $row \t]
}
close $flat
close $table

# the bank must meet its own budgets from its views
if {[info exists failing]} {
    error "negative slack from the $view of $mode at $corner: [join $failing {, }]"
}
