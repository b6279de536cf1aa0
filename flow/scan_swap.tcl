set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# flops to scan flops, keeping name, data, clock and output
# until stitching each scan input loops back from its own flop's output, so that it is driven and timed
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        if {[string match DFF* $master]} {
            error "[$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan swap: $swapped flops"

# clock gates that synthesis inferred have their test pin tied low, so they get scan_en, as the root, branch
# and stage gates of the RTL do, which opens them in shift and leaves them to their enables in capture
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SE] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $scan_enable
}
puts "clock gates: [llength $gates] inferred gates joined to scan_en"

# share of flops behind a clock gate, before the tree adds buffers
set gated 0
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        incr gated
    }
}
puts [format "clock gates: %d of %d flops behind a gate (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]

global_connect
