set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports [file tail $::env(FLOW_OUTPUT)]]
set block [ord::get_db_block]

# pins of every signal net and where their cells stand, to find the nets that the repair touches
proc net_places {} {
    set places [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

# sign-off's extraction where it is given, else the finished layout's own; the constraints come after the
# parasitics, because the port budgets count from the register nearest the mean clock arrival, and a choice
# made on estimates padded port inputs with hold buffers that sign-off then found 50 ps long
remove_fillers
global_route -start_incremental
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
dict for {corner suffix} $corners {
    read_spef -corner $corner [expr {$spef_dir ne "" ? "$spef_dir/$suffix.spef" : $::env(ECO_FINISH_SPEF)}]
}
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports.setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold_before.rpt

set before [net_places]
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# limits of slew and load hold in every mode, and the test controls switch in shift, where their buffer trees
# break the slew limit unseen while func holds them constant
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports $test_controls]

# only what fails is repaired, because a repair of a design that meets timing still resizes cells for
# area and slack, which touched 1,900 nets and cost 7 ps of hold in one run
set eco_setup_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[worst_slack -max] < 0} {
    repair_timing -setup {*}$eco_setup_options
}
if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $standing $name]} continue
    if {[dict get $standing $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed again
set touched 0
dict for {name pins} [net_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $standing]}] instances added, $touched nets to route"
global_route -end_incremental -congestion_report_file $reports.congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $detail_route_iterations -verbose 1

filler_placement $fill_masters
global_connect

estimate_parasitics -global_routing
check_placement
check_filled
check_macros
check_supplies 1
check_constrained

# extraction drops the router's patches, so the layout is written first
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
write_stage_reports $reports
source $flow_dir/../scripts/clock_report.tcl
write_route_summary $reports
