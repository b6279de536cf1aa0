set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl
read_db $::env(FLOW_INPUT)
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {type} {
    global db spare_vt
    set master [$db findMaster ${type}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        error "no spare master $type in flavour $spare_vt"
    }
    return $master
}

proc spare_cell {type name x y} {
    global block
    set inst [odb::dbInst_create $block [spare_master $type] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# flops by unit, and the middle of each unit from the global placement
set flop_names [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flop_names [$inst getName] $inst
    }
}

set row_height [expr {round(0.27 * $dbu)}]
set pitch [expr {round($spare_group_pitch * $dbu)}]
set report {}
foreach {cluster pattern groups clock} $spare_clusters {
    set xs {}
    set ys {}
    foreach name [dict keys $flop_names $pattern] {
        lassign [[dict get $flop_names $name] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 4} {
        error "spare cluster $cluster: [llength $xs] flops match $pattern"
    }
    set middle [expr {[llength $xs] / 2}]
    set center_x [lindex [lsort -integer $xs] $middle]
    set center_y [lindex [lsort -integer $ys] $middle]

    # groups on a square spiral around the middle, kept inside the core
    set spots {{0 0} {1 0} {-1 0} {0 1} {0 -1} {1 1} {-1 -1} {1 -1} {-1 1}}
    if {$groups > [llength $spots]} {
        error "spare cluster $cluster has more groups than places"
    }
    set cells 0
    for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $spots $group] step_x step_y
        set x [expr {min(max($center_x + $step_x * $pitch, [$core xMin]), [$core xMax] - 2 * $pitch)}]
        set y [expr {min(max($center_y + $step_y * $pitch, [$core yMin]), [$core yMax] - $row_height)}]
        set prefix spare_${cluster}_$group

        set ties {}
        for {set tie 0} {$tie < $spare_ties_low} {incr tie} {
            set cell [spare_cell TIELOx1 ${prefix}_tie_low_$tie $x $y]
            set net [spare_net ${prefix}_low_$tie]
            [$cell findITerm L] connect $net
            $cell setDoNotTouch 1
            lappend ties $net
            incr cells
        }

        # every input on a low tie, outputs open
        set input_count 0
        foreach {type count} $spare_group {
            for {set index 0} {$index < $count} {incr index} {
                set cell [spare_cell $type ${prefix}_${type}_$index $x $y]
                foreach pin [$cell getITerms] {
                    if {[$pin isInputSignal]} {
                        $pin connect [lindex $ties [expr {$input_count % $spare_ties_low}]]
                        incr input_count
                    }
                }
                $cell setDoNotTouch 1
                incr cells
            }
        }
    }

    # flops straight on the unit's clock, with no gate, so that both modes time them and the scan inputs
    # that follow them on a chain; the stitch puts them on a chain of their clock
    set prefix spare_${cluster}
    set clock_net [[$block findBTerm $clock] getNet]
    set tie [spare_cell TIEHIx1 ${prefix}_tie_high $center_x $center_y]
    [$tie findITerm H] connect [spare_net ${prefix}_high]
    $tie setDoNotTouch 1
    incr cells
    for {set index 0} {$index < $spare_flops} {incr index} {
        set flop [spare_cell SDFHx1 ${prefix}_flop_$index $center_x $center_y]
        set output [spare_net ${prefix}_flop_${index}_out]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D] connect [$block findNet spare_${cluster}_0_low_[expr {$index % $spare_ties_low}]]
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm QN] connect $output
        [$flop findITerm SI] connect $output
        incr cells
    }
    lappend report [format "spare cluster %-11s %3d cells at (%.1f, %.1f) um, middle of %d flops" $cluster $cells \
        [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] [llength $xs]]
}

global_connect

# pool share of the cell area
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
foreach line $report {
    puts $line
}
puts [format "spare cells: %.1f um2 of %.1f um2 of cells (%.2f%%)" $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]

check_macros
check_supplies
check_constrained

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
