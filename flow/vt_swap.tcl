set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
source $flow_dir/leakage.tcl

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

# both modes; the func scenes are the corners themselves, and shift gets a scene at each of them, so func
# must be named first
set_mode func
set_mode shift
set libraries [lmap library [get_libs *] {get_property $library filename}]
foreach corner {slow fast} {
    set files [lsearch -all -inline -glob $libraries *_[dict get $corners $corner]_nldm_*]
    lappend files {*}[lsearch -all -inline -glob $libraries *fakeram*]
    define_scene shift_$corner -mode shift -liberty [lsort -unique $files]
}
set scenes {func {setup slow hold fast} shift {setup shift_slow hold shift_fast}}

# the wires don't change, so one extraction serves the whole stage; on a database read from disk it keeps the
# router's patches, which an extraction right after the router drops
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef

# the constraints follow the parasitics, because each port budget counts from the register nearest the mean
# clock arrival at the time the file is read; read first, they took that register from unloaded wires
set mode_constraints [dict create func $::env(FLOW_SDC) shift [file join $flow_dir .. constraints shift.sdc]]
dict for {mode file} $mode_constraints {
    set_mode $mode
    set ::env(FLOW_SDC) $file
    source $flow_dir/setup.tcl
    set_propagated_clock [all_clocks]
}
set_mode func

proc worst_slacks {} {
    set figures {}
    dict for {mode checks} $::scenes {
        dict set figures $mode setup [worst_slack -max -scene [dict get $checks setup]]
        dict set figures $mode hold [worst_slack -min -scene [dict get $checks hold]]
    }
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

# the worst slack of every path end under a margin, by scene, side and end
proc ends_under_margins {} {
    set slacks [dict create]
    dict for {mode checks} $::scenes {
        foreach {check side margin} [list setup max $::vt_swap_setup_margin hold min $::vt_swap_hold_margin] {
            set scene [dict get $checks $check]
            foreach path [find_timing_paths -path_delay $side -scene $scene -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
                set key [list $scene $side [get_full_name [get_property $path endpoint]]]
                set slack [get_property $path slack]
                if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                    dict set slacks $key $slack
                }
            }
        }
    }
    return $slacks
}

# an end under a margin before the swaps keeps its own slack, and every other end keeps the margin
set floors [ends_under_margins]
puts "vt swap: [dict size $floors] path ends start under a margin and keep their own slack"
proc end_floor {scene side end} {
    if {[dict exists $::floors [list $scene $side $end]]} {
        return [dict get $::floors [list $scene $side $end]]
    }
    expr {$side eq "max" ? $::vt_swap_setup_margin : $::vt_swap_hold_margin}
}

proc sinking_ends {} {
    set sinking {}
    dict for {key slack} [ends_under_margins] {
        if {$slack < [end_floor {*}$key]} {
            lappend sinking $key
        }
    }
    return $sinking
}

# cells of the running round that can have taken a pin's timing down, nearest first: those on its nets and
# on the clock paths given, then those on any net of a cell of those pins, because the slew of a pin is the
# worst over every input of its cell, and then those in the fan-in of the ends given
proc suspects {terms clock_cells ends round_cells} {
    set on_nets $clock_cells
    set beside {}
    foreach term $terms {
        if {[$term getNet] ne "NULL"} {
            foreach load [[$term getNet] getITerms] {
                lappend on_nets [[$load getInst] getName]
            }
        }
        foreach other [[$term getInst] getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
            foreach load [[$other getNet] getITerms] {
                lappend beside [[$load getInst] getName]
            }
        }
    }
    foreach level {on_nets beside fanin} {
        if {$level eq "fanin"} {
            set fanin [lmap cell [get_fanin -to $ends -flat -only_cells] {get_full_name $cell}]
        }
        set found [lmap cell [lsort -unique [set $level]] {
            expr {[dict exists $round_cells $cell] && [dict exists $::swapped $cell] ? $cell : [continue]}
        }]
        if {[llength $found]} {
            return $found
        }
    }
    return {}
}

# for each end under its floor and each pin newly past an electrical limit, the suspects of the running round
proc round_culprits {round_cells} {
    set groups {}
    foreach key [sinking_ends] {
        lassign $key scene side end
        set object [get_pins -quiet $end]
        if {![llength $object]} {
            set object [get_ports $end]
        }
        set path [lindex [find_timing_paths -path_delay $side -scene $scene -to $object -endpoint_path_count 1] 0]
        set terms {}
        foreach point [get_property $path points] {
            set term [$::block findITerm [get_full_name [get_property $point pin]]]
            if {$term ne "NULL"} {
                lappend terms $term
            }
        }
        set clock_cells {}
        set ends $object
        foreach side_of_path {startpoint endpoint} {
            set pin [get_property $path $side_of_path]
            set term [$::block findITerm [get_full_name $pin]]
            if {$term eq "NULL"} continue
            lappend clock_cells {*}[clock_path_cells [$term getInst]]
            set clock_term [clock_input [$term getInst]]
            if {$clock_term ne "NULL"} {
                lappend ends [get_pins [[$term getInst] getName]/[[$clock_term getMTerm] getName]]
            }
        }
        lappend groups [list $key [suspects $terms $clock_cells $ends $round_cells]]
    }
    foreach pin [electrical_violations] {
        if {$pin in $::electrical_before} continue
        set term [$::block findITerm $pin]
        set found {}
        if {$term ne "NULL"} {
            set found [suspects [list $term] {} [get_pins $pin] $round_cells]
        }
        lappend groups [list [list electrical $pin] $found]
    }
    return $groups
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
        set round_cells [dict create]
        foreach inst $batch {
            set master [$inst getMaster]
            dict set swapped [$inst getName] [list $inst $master]
            dict set round_cells [$inst getName] 1
            $inst swapMaster [dict get $twins [$master getName]]
        }

        # only this round's cells go back, every other one of each failing end at first, so that a path that
        # took several keeps some, and all of them from the fourth pass on; where none can be named, the rest
        # of the round goes back, which restores a state in which every end held its floor
        set undone 0
        for {set pass 0} {1} {incr pass} {
            set groups [round_culprits $round_cells]
            if {![llength $groups]} break
            set named 0
            foreach group $groups {
                set index 0
                foreach cell [lindex $group 1] {
                    if {($pass >= 3 || $index % 2 == 0) && [dict exists $swapped $cell]} {
                        undo $cell
                        incr undone
                        incr named
                    }
                    incr index
                }
            }
            if {$named} continue
            puts "vt swap: round $round, no cell of the round named for [lindex $groups 0 0], so all of it goes back"
            foreach cell [dict keys $round_cells] {
                if {[dict exists $swapped $cell]} {
                    undo $cell
                    incr undone
                }
            }
            if {[llength [set groups [round_culprits $round_cells]]]} {
                error "vt swap: round $round leaves [lindex $groups 0 0] under its floor with all its swaps undone"
            }
            break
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
puts $report [format "%-22s %10d %10d" "cells priced" [dict get $leakage_before priced] [dict get $leakage_after priced]]
puts $report ""
puts $report [format "%-22s %10s %10s" "worst slack, ps" before after]
foreach mode {func shift} {
    foreach {check corner} {setup SS hold FF} {
        puts $report [format "%-22s %10.2f %10.2f" "$mode $check $corner" [dict get $before $mode $check] \
            [dict get $after $mode $check]]
    }
}
close $report
puts "vt swap: [dict size $swapped] cells swapped in [expr {[clock seconds] - $started}] s"
