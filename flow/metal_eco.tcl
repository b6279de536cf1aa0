set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed [dict create]
set used [dict create]

# flops by the register name that synthesis gave them, such as u_bank_regs.counter[1][3]
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\[ [ \\] ]} [lindex [split [$inst getName] $] 0]]
    dict lappend registers $name $inst
}

proc flop {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        error "metal ECO: no single flop holds $name"
    }
    lindex [dict get $registers $name] 0
}

# inverted output of a register bit
proc register_low {name} {
    [[flop $name] findITerm QN] getNet
}

# the cell behind a clock or scan net, through the tree's buffers
proc source_of {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
        return NULL
    }
    $driver getInst
}

# clock port behind a clock net, through the tree's buffers and clock gates
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "metal ECO: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc inputs_of {inst} {
    set pins [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins
}

proc output_of {inst} {
    lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0
}

# a spare is free while every data input sits on a tie cell
proc free {inst} {
    foreach pin [inputs_of $inst] {
        if {[[$pin getMTerm] getName] in {CLK SE SI}} continue
        set net [$pin getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc mark {net} {
    global changed
    dict set changed [$net getName] $net
}

proc location {net} {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [[$pin getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "metal ECO: net [$net getName] has no driver"
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# the nearest spare of a type whose output is still open, to the middle of the drivers that it joins
proc spare {type inputs {clock clk}} {
    global block used spare_vt
    set xs {}
    set ys {}
    foreach net $inputs {
        lassign [location $net] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "${type}_ASAP7_75t_$spare_vt"} continue
        if {[dict exists $used [$inst getName]] || ![free $inst]} continue
        if {$type eq "SDFHx1" && [clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal ECO: the spare pool has no free $type left"
    }
    dict set used [$best getName] 1
    return $best
}

# a spare gate of a type on the given input nets, in pin order, driving a new net of that name
proc gate {type name args} {
    global block
    set inst [spare $type $args]
    set inputs [inputs_of $inst]
    if {[llength $inputs] != [llength $args]} {
        error "metal ECO: $type has [llength $inputs] inputs, $name gives [llength $args]"
    }
    $inst setDoNotTouch 0
    foreach pin $inputs net $args {
        set tie [$pin getNet]
        $pin disconnect
        mark $tie
        $pin connect $net
        mark $net
    }
    set net [odb::dbNet_create $block eco_$name]
    [output_of $inst] connect $net
    $inst setDoNotTouch 1
    mark $net
    puts [format "metal ECO: %-22s %-8s %s" eco_$name $type [$inst getName]]
    return $net
}

# a flop's data pin moved onto a new net
proc redrive {register net} {
    set pin [[flop $register] findITerm D]
    mark [$pin getNet]
    $pin disconnect
    $pin connect $net
    mark $net
}

proc data_input {register} {
    [[flop $register] findITerm D] getNet
}

# SATURATED: a counter stands at 65535 when every inverted output of its flops is low
set not_full {}
for {set counter 0} {$counter < 5} {incr counter} {
    set quarters {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set bits [lmap bit [list 0 1 2 3] {register_low u_bank_regs.counter\[$counter\]\[[expr {4 * $quarter + $bit}]\]}]
        lappend quarters [gate OR4x1 counter_${counter}_low_$quarter {*}$bits]
    }
    lappend not_full [gate OR4x1 counter_${counter}_not_full {*}$quarters]
}
set saturated [gate INVx1 saturated [gate AND5x1 none_full {*}$not_full]]

# reads of ID (0x00) and STATUS (0x02) in STATE_DECODE (2)
set address [lmap bit {0 1 2 3 4 5 6 7} {register_low u_bank_regs.request_address\[$bit\]}]
set state [lmap bit {0 1 2} {register_low u_bank_regs.state\[$bit\]}]
set write_low [register_low u_bank_regs.request_write]
set high_zero [gate AND5x1 address_high_zero {*}[lrange $address 3 7]]
set decode [gate AND3x1 decode [lindex $state 0] [gate INVx1 state_1 [lindex $state 1]] [lindex $state 2]]
set low_read [gate AND5x1 low_read $high_zero [lindex $address 2] [lindex $address 0] $write_low $decode]
set status_read [gate AND2x2 status_read $low_read [gate INVx1 address_1 [lindex $address 1]]]
set id_read [gate AND2x2 id_read $low_read [lindex $address 1]]

# UE_PENDING on a spare flop of the register cluster: reset first, then a data error, then the clear by the read
set event_low [register_low u_rsp_queue.event_uncorrectable]
set reset_high [register_low u_core_reset.rst_n_out]
set pending_flop [spare SDFHx1 [list $status_read]]
set pending_low [[$pending_flop findITerm QN] getNet]
mark $pending_low
set held [gate NOR2x1 pending_held $pending_low $status_read]
set next_low [gate NOR2x1 pending_next_low [gate INVx1 event $event_low] $held]
set pin [$pending_flop findITerm D]
mark [$pin getNet]
$pin disconnect
$pin connect [gate NOR2x1 pending_next $reset_high $next_low]
puts "metal ECO: ue_pending             SDFHx1   [$pending_flop getName]"
set listing [open $::env(FLOW_OUTPUT).registers w]
puts $listing "[$pending_flop getName] u_bank_regs.ue_pending"
close $listing

# read data of ID and STATUS
redrive u_bank_regs.access_read_data\[0\] [gate AND2x2 read_data_0 [data_input u_bank_regs.access_read_data\[0\]] \
    [gate INVx1 id_read_low $id_read]]
redrive u_bank_regs.access_read_data\[1\] [gate OR2x2 read_data_1 [data_input u_bank_regs.access_read_data\[1\]] $id_read]
redrive u_bank_regs.access_read_data\[4\] [gate AO21x1 read_data_4 $status_read $saturated \
    [data_input u_bank_regs.access_read_data\[4\]]]
redrive u_bank_regs.access_read_data\[5\] [gate AO21x1 read_data_5 $status_read [gate INVx1 pending $pending_low] \
    [data_input u_bank_regs.access_read_data\[5\]]]

# changed nets lose their wires, and the router joins them again
set names {}
dict for {name net} $changed {
    if {[$net isSpecial]} {
        error "metal ECO: supply net $name changed"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names $name
}
set listing [open $::env(FLOW_OUTPUT).nets w]
puts $listing [join [lsort $names] \n]
close $listing
puts "metal ECO: [dict size $used] spare cells used, [llength $names] nets to route"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
