set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
read_db $::env(FLOW_INPUT)
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports [file tail $::env(FLOW_OUTPUT)]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock gates beside their macros, sized for the 25 fF of an SRAM clock pin
# the placer leaves a macro's gate near its enable logic, up to 180 um from the clock pin, and that wire
# would carry the macro's clock unbuffered once the pin hangs on the gate again
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "clock pin of [$inst getName] is driven by [$gate getName], not by a clock gate"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set gate_x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
        set gate_x [expr {[$box xMax] + $halo}]
    }
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend macro_clocks $pin $net
}
detailed_placement

# SRAM clock pins stay off the tree while it is built, so that the builder does not give them a macro tree
# of their own, and then hang on their gates, whose clock pins are sinks of the register tree
foreach {pin net} $macro_clocks {
    $pin disconnect
}
# bounds on skew and slew are options of the layout tool's own, set by its hook
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options
foreach {pin net} $macro_clocks {
    $pin connect $net
}
report_cts -out_file $reports.cts.rpt

# each macro gate hangs one tree level higher while that brings the SRAM clock nearer the registers' mean,
# because the gate's own delay would otherwise clock the SRAM late and cost hold buffers at its inputs
estimate_parasitics -placement
set ::clock_tree_built 1
set first_corner [lindex [dict keys $corners] 0]
set mean [mean_clock_arrival clk $first_corner]
foreach {pin net} $macro_clocks {
    set macro_pin [get_pins [[$pin getInst] getName]/$macro_clock_pin]
    set gate_clock [[[$net getFirstOutput] getInst] findITerm CLK]
    for {set level 0} {$level < $macro_hang_levels} {incr level} {
        set leaf [$gate_clock getNet]
        set buffer [[$leaf getFirstOutput] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        set before [clock_latency $macro_pin [get_clocks clk] $first_corner]
        $gate_clock disconnect
        $gate_clock connect [[$buffer findITerm A] getNet]
        estimate_parasitics -placement
        set after [clock_latency $macro_pin [get_clocks clk] $first_corner]
        if {abs($after - $mean) >= abs($before - $mean)} {
            $gate_clock disconnect
            $gate_clock connect $leaf
            estimate_parasitics -placement
            break
        }
    }
    puts [format "macro clock: %s at %.1f ps, registers' mean %.1f ps" [[$pin getInst] getName] \
        [clock_latency $macro_pin [get_clocks clk] $first_corner] $mean]
}

# port budgets follow the tree
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect

check_macros
check_supplies 1
check_constrained

estimate_parasitics -placement
write_stage_reports $reports
source $flow_dir/../scripts/clock_report.tcl

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
