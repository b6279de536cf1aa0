set platform $::env(FLOW_HOME)/platforms/asap7

# typical corner, every threshold flavour that the netlist may use
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}

# a placed layout gives wire loads from its placement, a netlist alone only pin loads
set layout [expr {[info exists ::env(POWER_DEF)] ? $::env(POWER_DEF) : ""}]
if {$layout ne ""} {
    read_def $layout
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design llc_bank
}
read_sdc $power_sdc

# a routed layout brings its extracted parasitics and its clock tree
set parasitics [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$parasitics ne ""} {
    read_spef $parasitics
    set_propagated_clock [all_clocks]
    puts "wire loads read from $parasitics, clocks propagated"
} elseif {$layout ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "wire loads estimated from the placement of $layout"
} else {
    puts "wire loads left out, pin loads only"
}

# total, macro and pad rows of a power report, in watts
proc report_rows {path} {
    set rows [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set rows $group $total
        }
    }
    close $file
    foreach group {Total Macro Pad} {
        if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
            puts "FAIL no $group row in $path"
            exit 1
        }
    }
    return $rows
}

# standard-cell and macro power of one activity file, which must cover the design's pins
proc activity_power {name activity} {
    global scope
    if {![file exists $activity]} {
        puts "FAIL no activity for $name ($activity)"
        exit 1
    }
    set directory [file dirname $activity]
    read_saif -scope $scope $activity
    report_activity_annotation > $directory/$name.annotation.txt
    set file [open $directory/$name.annotation.txt]
    set text [read $file]
    close $file
    # an output pin left unconnected has no net, and so no activity of its own
    if {![regexp {saif\s+(\d+)\s+unannotated\s+(\d+)} $text -> annotated unannotated]
        || $unannotated > 0.001 * ($annotated + $unannotated)} {
        puts "FAIL pins without activity in $name: [string trim $text]"
        exit 1
    }
    report_power -digits 6 > $directory/$name.power.txt
    set rows [report_rows $directory/$name.power.txt]
    set cells [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
    puts [format "FIGURE power_%s_mw %.4f" $name [expr {1000.0 * $cells}]]
    puts [format "FIGURE macro_power_%s_mw %.4f" $name [expr {1000.0 * [dict get $rows Macro]}]]
    return $cells
}
