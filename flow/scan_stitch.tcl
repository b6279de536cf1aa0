set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl
read_db $::env(FLOW_INPUT)
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# clock port behind a flop, through clock gates and repeaters
proc clock_port {net} {
    global clock_of_net
    set start [$net getName]
    if {[info exists clock_of_net($start)]} {
        return $clock_of_net($start)
    }
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$inst getName]"
        }
    }
    set clock_of_net($start) [[lindex [$net getBTerms] 0] getName]
}

# the one flop that a flop's output reaches alone, through up to three cells that each feed one load;
# both stages of a synchronizer pair up this way, the reset gate of sync_2ff included
proc sole_follower {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && !([$pin getInst] eq $flop && [[$pin getMTerm] getName] eq "SI")} {
                lappend loads $pin
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
        }
        if {[[$inst getMaster] isBlock] || [regexp {^(ICG|TIE)} $master]} {
            return ""
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $outputs] != 1} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $flops]] ne {clk ring_clk}} {
    error "scan flops are clocked by [dict keys $flops], expected clk and ring_clk"
}

# units of flops that must stay in order, such as both stages of a synchronizer
set follower [dict create]
set led [dict create]
dict for {clock members} $flops {
    foreach flop $members {
        set next [sole_follower $flop]
        if {$next ne "" && ![dict exists $led $next] && [clock_port [[$next findITerm CLK] getNet]] eq $clock} {
            dict set follower $flop $next
            dict set led $next 1
        }
    }
}

# order each clock's units along a serpentine of horizontal stripes, then cut them into chains of equal length
set stripe_height [expr {10 * $dbu}]
set chains {}
dict for {clock members} $flops {
    set heads [lmap flop $members {if {[dict exists $led $flop]} continue; set flop}]
    set units {}
    set seen [dict create]
    foreach flop [concat $heads $members] {
        if {[dict exists $seen $flop]} continue
        set unit {}
        for {set member $flop} {$member ne "" && ![dict exists $seen $member]} {} {
            lappend unit $member
            dict set seen $member 1
            set member [expr {[dict exists $follower $member] ? [dict get $follower $member] : ""}]
        }
        lassign [[lindex $unit 0] getLocation] x y
        set stripe [expr {$y / $stripe_height}]
        lappend units [list $stripe [expr {$stripe % 2 ? -$x : $x}] $unit]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $units]] {lindex $entry 2}]

    if {$clock eq "ring_clk"} {
        set ports $ring_scan_chains
    } else {
        set ports {}
        for {set port 0} {$port < $scan_chain_count} {incr port} {
            if {$port ni $ring_scan_chains} {
                lappend ports $port
            }
        }
    }
    if {[llength $ordered] < [llength $ports]} {
        error "$clock has [llength $ordered] scan units for [llength $ports] chains"
    }
    set length [expr {double([llength $members]) / [llength $ports]}]
    set chain {}
    set done 0
    foreach unit $ordered {
        lappend chain {*}$unit
        incr done [llength $unit]
        set index [llength [lsearch -all -index 1 $chains $clock]]
        if {$index < [llength $ports] - 1 && $done >= round($length * ($index + 1))} {
            lappend chains [list [lindex $ports $index] $clock $chain]
            set chain {}
        }
    }
    lappend chains [list [lindex $ports end] $clock $chain]
}

# stitch, each scan input from the flop before it; scan_out keeps the port buffer that synthesis left on its tie
set ties {}
foreach entry $chains {
    lassign $entry port clock chain
    set source [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$flop findITerm QN] getNet]
    }
    set driver [[[$block findBTerm "scan_out\[$port\]"] getNet] getFirstOutput]
    set buffer [$driver getInst]
    if {![is_repeater $buffer]} {
        error "scan_out\[$port\] is driven by [$buffer getName], not by a port buffer"
    }
    set buffer_input [$buffer findITerm A]
    lappend ties [[$buffer_input getNet] getFirstOutput]
    $buffer_input disconnect
    $buffer_input connect $source
}

# tie cells left without loads
foreach tie [lsort -unique $ties] {
    if {$tie eq "NULL"} continue
    set net [$tie getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $net
    }
}

# chain list for the shift simulation
set listing [open $::env(FLOW_OUTPUT).chains w]
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry port clock chain
    puts "scan stitch: chain $port on $clock, [llength $chain] flops"
    foreach flop $chain {
        puts $listing "$port\t$clock\t[$flop getName]"
    }
}
close $listing

check_macros
check_supplies
check_constrained

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
