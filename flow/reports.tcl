# late latency of a clock pin at one corner, read from report_arrival as the SDC helper reads it
proc clock_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {$late - [lindex [$clock waveform] 0]}
}

proc write_stage_reports {reports} {
    global corners
    set block [ord::get_db_block]
    report_design_area > $reports.area.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
    report_checks -path_delay max -group_path_count 50 -format end > $reports.setup_ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.setup_paths.rpt
    report_checks -path_delay min -group_path_count 50 -format end > $reports.hold_ends.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.hold_paths.rpt

    set summary [open $reports.summary.rpt w]
    foreach corner [dict keys $corners] {
        foreach {check side} {setup -max hold -min} {
            puts $summary [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
                [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
        }
    }

    # cells, taps, fill and macros, with utilization as the floorplan counts it
    set counts [dict create cells 0 taps 0 fill 0 macros 0 slvt 0]
    set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[string match TAPCELL* $name]} {
            set kind taps
        } elseif {[regexp {^(FILLER|DECAP)} $name]} {
            set kind fill
        } else {
            set kind cells
            if {[string match *_SL $name]} {
                dict incr counts slvt
            }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    puts $summary [format "instances %d: cells %d, taps %d, fill %d, macros %d" [llength [$block getInsts]] \
        [dict get $counts cells] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
    puts $summary [format "cell area %.0f um2, utilization %.1f%%, SLVT %.1f%% of cells" [dict get $areas cells] \
        [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] \
        [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
    close $summary
}

# router violations left in the report of detailed_route
proc write_route_summary {reports} {
    set violations 0
    if {[file exists $reports.drc.rpt]} {
        set channel [open $reports.drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    set summary [open $reports.summary.rpt a]
    puts $summary "router violations $violations"
    close $summary
}
