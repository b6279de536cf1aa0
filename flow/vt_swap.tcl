set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl

# the typical corner only prices leakage, so it stays out of the corners that the stage reports walk
dict set corners typical TT
source $flow_dir/corners.tcl
set corners [dict remove $corners typical]

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports [file tail $::env(FLOW_OUTPUT)]]
file mkdir [file dirname $reports]

# both modes; the func scenes are the corners themselves, and shift gets a scene at each of them
set mode_constraints [dict create func $::env(FLOW_SDC) shift [file join $flow_dir .. constraints shift.sdc]]
foreach mode {func shift} {
    set_mode $mode
    set ::env(FLOW_SDC) [dict get $mode_constraints $mode]
    source $flow_dir/setup.tcl
    set_propagated_clock [all_clocks]
}
set libraries [lmap library [get_libs *] {get_property $library filename}]
foreach corner {slow fast} {
    set files [lsearch -all -inline -glob $libraries *_[dict get $corners $corner]_nldm_*]
    lappend files {*}[lsearch -all -inline -glob $libraries *fakeram*]
    define_scene shift_$corner -mode shift -liberty [lsort -unique $files]
}
set_mode func
set scenes {func {setup slow hold fast} shift {setup shift_slow hold shift_fast}}

# the wires don't change, so one extraction serves the whole stage; on a database read from disk it keeps the
# router's patches, which an extraction right after the router drops
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef

proc worst_slacks {} {
    set figures {}
    dict for {mode checks} $::scenes {
        dict set figures $mode setup [worst_slack -max -scene [dict get $checks setup]]
        dict set figures $mode hold [worst_slack -min -scene [dict get $checks hold]]
    }
    return $figures
}

# leakage at the typical corner in uW, of the standard cells by flavour and of the SRAMs
proc leakage {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            lappend cells [$inst getName]
        }
    }
    set figures [dict create SL 0.0 L 0.0 R 0.0]
    with_output_to_variable text {report_power -scene typical -digits 9 -instances [get_cells $cells]}
    foreach line [split $text \n] {
        if {![regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+(\S+)$} $line -> power name]} continue
        if {![string is double -strict $power]} continue
        regexp {_ASAP7_75t_([A-Z]+)$} [[[[ord::get_db_block] findInst $name] getMaster] getName] -> flavour
        dict set figures $flavour [expr {[dict get $figures $flavour] + 1e6 * $power}]
    }
    dict set figures cells [expr {[dict get $figures SL] + [dict get $figures L] + [dict get $figures R]}]
    with_output_to_variable text {report_power -scene typical -digits 9}
    regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> power
    dict set figures macros [expr {1e6 * $power}]
    return $figures
}

set before [worst_slacks]
set leakage_before [leakage]

# a twin must have the same abstract apart from the implant layers
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach term [$master getMTerms] {
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$term getName] [$term getSigType] [$term getIoType] [lsort $boxes]]
    }
    set boxes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lappend shapes [lsort $boxes]
}

proc clock_input {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $term
        }
    }
    return NULL
}

# buffers and gates between a cell and the clock port, and every cell on the clock nets of that path
proc clock_path_cells {inst} {
    set cells {}
    set term [clock_input $inst]
    while {$term ne "NULL"} {
        set net [$term getNet]
        foreach load [$net getITerms] {
            lappend cells [[$load getInst] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set term [clock_input [$driver getInst]]
    }
    return $cells
}

# candidates: cells one step below RVT with a twin of the same abstract, but for dont_touch cells and cells
# that drive a clock net
# clock gates stay with the tree's buffers: a slower gate delays every register behind it, and so the mean clock
# arrival from which sign-off counts the port budgets, which the constraints read here can't follow
set twins [dict create]
set kinds [dict create]
set candidates [dict create SL {} L {}]
set watched [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base flavour]} continue
    set drives_clock 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    if {$drives_clock} continue
    if {![dict exists $twins $name]} {
        set twin [$db findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
        if {$twin ne "NULL" && [footprint $master] ne [footprint $twin]} {
            puts "vt swap: $name and [$twin getName] differ in their abstracts, $name stays"
            set twin NULL
        }
        dict set twins $name $twin
        set sequential [get_property [lindex [get_lib_cells */$name] 0] is_sequential]
        dict set kinds $name [expr {$sequential ? "register" : "logic"}]
    }
    if {[dict get $twins $name] eq "NULL"} continue
    dict set watched [$inst getName] [get_pins -of_objects [get_cells [$inst getName]]]
    dict lappend candidates $flavour $inst
}
puts [format "vt swap: %d SLVT and %d LVT cells are candidates, of %d masters whose twins have the same abstract" \
    [llength [dict get $candidates SL]] [llength [dict get $candidates L]] \
    [llength [lmap twin [dict values $twins] {expr {$twin eq "NULL" ? [continue] : 1}}]]]

# a cell holds the margins while every path through one of its pins does
proc holds_margins {cell} {
    foreach pin [dict get $::watched $cell] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {([string is double -strict $setup] && $setup < $::vt_swap_setup_margin)
            || ([string is double -strict $hold] && $hold < $::vt_swap_hold_margin)} {
            return 0
        }
    }
    return 1
}

set swapped [dict create]
proc undo {cell} {
    lassign [dict get $::swapped $cell] inst master
    $inst swapMaster $master
    dict unset ::swapped $cell
}

proc electrical_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}
set electrical_before [electrical_violations]

# checks whose worst slack fell under that from before the swaps, as mode, check, scene and side; the floor
# gives a tenth of a picosecond, because a first run found func setup still under it with a whole round undone
proc broken_floors {} {
    set broken {}
    dict for {mode checks} $::scenes {
        foreach {check side} {setup max hold min} {
            set scene [dict get $checks $check]
            if {[worst_slack -$side -scene $scene] < [dict get $::before $mode $check] - 0.1} {
                lappend broken [list $mode $check $scene $side]
            }
        }
    }
    return $broken
}

# swapped cells that can have taken a path under its floor, or a pin past its electrical limit: those on the
# path, those loading its nets and those on its clock paths
proc design_culprits {} {
    set near {}
    foreach broken [broken_floors] {
        lassign $broken mode check scene side
        set floor [dict get $::before $mode $check]
        foreach path [find_timing_paths -path_delay $side -scene $scene -slack_max $floor -group_path_count 200 \
                -endpoint_path_count 1] {
            if {[get_property $path slack] >= $floor} continue
            foreach point [get_property $path points] {
                set term [$::block findITerm [get_full_name [get_property $point pin]]]
                if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
                foreach load [[$term getNet] getITerms] {
                    lappend near [[$load getInst] getName]
                }
            }
            foreach end {startpoint endpoint} {
                set term [$::block findITerm [get_full_name [get_property $path $end]]]
                if {$term ne "NULL"} {
                    lappend near [[$term getInst] getName] {*}[clock_path_cells [$term getInst]]
                }
            }
        }
    }
    foreach pin [electrical_violations] {
        set term [$::block findITerm $pin]
        if {$pin in $::electrical_before || $term eq "NULL" || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            lappend near [[$load getInst] getName]
        }
    }
    lmap cell [lsort -unique $near] {expr {[dict exists $::swapped $cell] ? $cell : [continue]}}
}

# rounds, SLVT first since each of its swaps saves ten times as much; a round takes the cells of one slice,
# so that it moves few cells of any one path, and swaps those that hold the margins
set started [clock seconds]
set round 0
foreach {flavour target} {SL L L R} {
    for {set slice 0} {$slice < $vt_swap_rounds} {incr slice} {
        incr round
        set batch {}
        foreach inst [dict get $candidates $flavour] {
            if {[$inst getId] % $vt_swap_rounds == $slice && [holds_margins [$inst getName]]} {
                lappend batch $inst
            }
        }
        foreach inst $batch {
            set master [$inst getMaster]
            dict set swapped [$inst getName] [list $inst $master]
            $inst swapMaster [dict get $twins [$master getName]]
        }
        set batch [lmap inst $batch {$inst getName}]

        # swapped cells under a margin go back, every other one of them at first, so that a path that took
        # several in one round keeps some, and all that are left after three such passes
        set undone 0
        for {set pass 0} {1} {incr pass} {
            set failing [lmap cell [dict keys $swapped] {expr {[holds_margins $cell] ? [continue] : $cell}}]
            if {![llength $failing]} break
            set index 0
            foreach cell $failing {
                if {$pass >= 3 || $index % 2 == 0} {
                    undo $cell
                    incr undone
                }
                incr index
            }
        }

        # no worst slack of a mode falls and no pin passes an electrical limit; where the culprits can't be
        # named, the whole round goes back
        while {[llength [set culprits [design_culprits]]]} {
            foreach cell $culprits {
                undo $cell
                incr undone
            }
        }
        if {[llength [broken_floors]]} {
            foreach cell $batch {
                if {[dict exists $swapped $cell]} {
                    undo $cell
                    incr undone
                }
            }
            if {[llength [broken_floors]]} {
                error "vt swap: round $round leaves [broken_floors] under the slack from before the swaps"
            }
        }
        puts [format "vt swap: round %d, %s to %s, %d swapped, %d undone, %d standing, %d s" $round $flavour $target \
            [llength $batch] $undone [dict size $swapped] [expr {[clock seconds] - $started}]]
    }
}
set after [worst_slacks]
set leakage_after [leakage]

# each gap is filled again, so that it takes the implant of its new neighbours
remove_fillers
filler_placement $fill_masters
global_connect

check_placement
check_filled
check_macros
check_supplies 1
check_constrained

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUTPUT).v
write_stage_reports $reports
source $flow_dir/../scripts/clock_report.tcl

# swaps, leakage and worst slack
set counts [dict create]
dict for {cell record} $swapped {
    set name [[lindex $record 1] getName]
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    dict incr counts "$flavour [dict get $kinds $name]"
}
set report [open $reports.vt_swap.rpt w]
puts $report [format "%-22s %10s %10s %10s" "cells swapped" logic registers total]
foreach {flavour pair} {SL "SLVT to LVT" L "LVT to RVT"} {
    set row {}
    foreach kind {logic register} {
        lappend row [expr {[dict exists $counts "$flavour $kind"] ? [dict get $counts "$flavour $kind"] : 0}]
    }
    puts $report [format "%-22s %10d %10d %10d" $pair {*}$row [tcl::mathop::+ {*}$row]]
}
puts $report ""
puts $report [format "%-22s %10s %10s" "leakage at TT, uW" before after]
foreach {key label} {SL SLVT L LVT R RVT cells "standard cells" macros SRAMs} {
    puts $report [format "%-22s %10.3f %10.3f" $label [dict get $leakage_before $key] [dict get $leakage_after $key]]
}
puts $report ""
puts $report [format "%-22s %10s %10s" "worst slack, ps" before after]
foreach mode {func shift} {
    foreach {check corner} {setup SS hold FF} {
        puts $report [format "%-22s %10.1f %10.1f" "$mode $check $corner" [dict get $before $mode $check] \
            [dict get $after $mode $check]]
    }
}
close $report
puts "vt swap: [dict size $swapped] cells swapped in [expr {[clock seconds] - $started}] s"
