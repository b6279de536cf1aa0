source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# a data macro turned upside down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# a request pin moved to the north edge
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm req_valid]]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 10000 [expr {$top - 600}] 10024 $top
$pin setPlacementStatus PLACED

# the first two flops of the ring_clk chain traded with those of chain 0
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            if {[[$pin getMTerm] getName] eq "SI"} {
                return [$pin getInst]
            }
            if {[regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
                lappend nets [[[$pin getInst] findITerm Y] getNet]
            }
        }
    }
}
proc trade_scan_inputs {first second} {
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
}
set core_head [next_scan_flop [[$block findBTerm {scan_in[0]}] getNet]]
set ring_head [next_scan_flop [[$block findBTerm {scan_in[15]}] getNet]]
set core_second [next_scan_flop [[$core_head findITerm QN] getNet]]
set ring_second [next_scan_flop [[$ring_head findITerm QN] getNet]]
trade_scan_inputs $core_head $ring_head
trade_scan_inputs $core_second $ring_second

write_def $::env(CASE_OUTPUT)
