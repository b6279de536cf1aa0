proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macro $name is turned to [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend placed $inst
    }
    if {[llength $placed] != 13} {
        error "[llength $placed] macros in the design, expected 13"
    }
}

# cells reach the rails only once they are legal, so earlier stages check the grid alone
proc check_supplies {{legal 0}} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$pin getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

proc check_constrained {} {
    set report [file join [file dirname $::env(FLOW_OUTPUT)] reports [file tail $::env(FLOW_OUTPUT)].check_setup.rpt]
    file mkdir [file dirname $report]
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "the constraints leave gaps, see $report"
    }

    # check_setup also lists ends that only a set_max_delay bounds, such as the reset synchronizers
    check_setup -verbose -unconstrained_endpoints > $report.ends
    set channel [open $report.ends]
    set open_ends {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        # an input that drives nothing, such as the byte offset bits of req_addr, is listed once its delay counts from a register
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && ![llength [[$port getNet] getITerms]]} continue
        set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
        if {![llength [find_timing_paths -to $object]]} {
            lappend open_ends $name
        }
    }
    close $channel
    if {[llength $open_ends]} {
        error "[llength $open_ends] unconstrained endpoints, first [lindex $open_ends 0], see $report.ends"
    }
}

# every site of every row is taken by a cell, fill included
proc check_filled {} {
    set block [ord::get_db_block]
    set row_area 0
    foreach row [$block getRows] {
        set site [$row getSite]
        incr row_area [expr {[$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
    }
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    if {$cell_area != $row_area} {
        set dbu [$block getDbUnitsPerMicron]
        error [format "rows hold %.3f um2 that no cell covers" [expr {($row_area - $cell_area) / double($dbu) / $dbu}]]
    }
}
