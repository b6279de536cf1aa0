source [file join [file dirname [info script]] .. flow settings.tcl]

# repair and scan may raise the utilization of the placed design to seven points over the plan
set utilization_ceiling 0.60
set aspect_limit 1.25

read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc result {name problems} {
    global passed failed
    if {[llength $problems]} {
        incr failed
        puts "FAIL $name: [llength $problems] problems, first: [lindex $problems 0]"
        foreach problem [lrange $problems 1 4] {
            puts "     $problem"
        }
    } else {
        incr passed
        puts "PASS $name"
    }
}
proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# utilization and shape
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$core dy]) / [$core dx]}]
set problems {}
if {$utilization < $core_utilization - 0.01 || $utilization > $utilization_ceiling} {
    lappend problems [format "utilization %.1f%% outside %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization - 1}] [expr {100 * $utilization_ceiling}]]
}
if {$aspect > $aspect_limit || $aspect < 1.0 / $aspect_limit} {
    lappend problems [format "core aspect %.2f" $aspect]
}
puts [format "utilization %.1f%%, core %s x %s um" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
result utilization $problems

# macros: count, orientation, tiles and pin edges
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "[$inst getName] is turned to [$inst getOrient]"
        }
    }
}
if {[llength $macros] != 13} {
    lappend problems "[llength $macros] macros, expected 13"
}
result macro_orientation $problems

# signal pins of every macro lie on the master's west edge, so R0 faces west and MY faces east
proc pin_edge {inst} {
    set box [$inst getBBox]
    expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}
}
set tiles [dict create]
set problems {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        if {[$inst getOrient] ne "MY" || [pin_edge $inst] > [$die xMax] / 2} {
            lappend problems "tag macro pins do not face the middle of the band"
        }
        continue
    }
    regexp $tile_index_pattern [$inst getName] -> index
    dict set tiles $index [dict get {fakeram7_256x256 data fakeram7_256x32 secded fakeram_256x64 bch} $master] $inst
}
dict for {index members} $tiles {
    if {[dict size $members] != 3} {
        lappend problems "tile $index has [dict keys $members]"
        continue
    }
    set data [dict get $members data]
    set data_edge [pin_edge $data]
    foreach kind {secded bch} {
        set column [dict get $members $kind]
        set gap [expr {[pin_edge $column] - $data_edge}]
        set facing [expr {[$data getOrient] eq "MY" ? $gap > 0 && [$column getOrient] eq "R0" : $gap < 0 && [$column getOrient] eq "MY"}]
        if {!$facing || abs($gap) < ($tile_channel - 0.1) * $dbu} {
            lappend problems "tile $index: $kind pins do not face the data macro across a [format %.0f $tile_channel] um channel"
        }
    }
    if {[[[dict get $members secded] getBBox] yMin] < [[[dict get $members bch] getBBox] yMax]} {
        lappend problems "tile $index: SEC-DED macro is not over the BCH macro"
    }
}
result macro_pins_face_channel $problems

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMin] < [$keep_out xMax] + $halo && [$box xMax] > [$keep_out xMin] - $halo &&
            [$box yMin] < [$keep_out yMax] + $halo && [$box yMax] > [$keep_out yMin] - $halo} {
            lappend problems "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) is inside the keep-out of [$macro getName]"
        }
    }
}
result keep_outs $problems

# pin edges and layers
set problems {}
set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        req_* { set expected west }
        rsp_* { set expected east }
        ring_* - scan_* - test_mode { set expected south }
        default { set expected north }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend problems "$name is on $layer"
            }
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } else {
                set edge north
            }
            if {$edge ne $expected} {
                lappend problems "$name is on the $edge edge, expected $expected"
            }
            if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2) > 5 * $dbu} {
                lappend problems "$name is off the middle of the north edge"
            }
        }
    }
}
result pin_edges $problems

# routing layers: signals on M1 to M7, and only M6 runs east to west above the macros' M4
set problems {}
set top_allowed [[$tech findLayer M7] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] bottom top
    if {[[$tech findLayer $top] getRoutingLevel] > $top_allowed} {
        lappend problems "layer range $range reaches above M7"
    }
    for {set level 5} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        if {[$layer getDirection] eq "HORIZONTAL" && [$layer getName] ne "M6"} {
            lappend problems "[$layer getName] in $range runs east to west over the macros"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_allowed} {
            lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
result routing_layers $problems

# scan chains
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return unknown
}
proc is_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}
proc data_sources {pin depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[llength [$net getBTerms]]} {
        return [list [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
        return [list $inst]
    }
    if {$depth == 0} {
        return {}
    }
    set sources {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend sources {*}[data_sources $input [expr {$depth - 1}]]
        }
    }
    return $sources
}
# a pin that leads to scan inputs alone, directly or through repeaters
proc scan_only {pin} {
    if {[[$pin getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$pin getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    expr {![llength [$net getBTerms]]}
}

# the flop that a flop feeds through a path of single loads, scan inputs aside
proc single_follower {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads [lmap pin [$net getITerms] {
            expr {[$pin isInputSignal] && ![scan_only $pin] ? $pin : [continue]}
        }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        if {[is_flop $inst]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[[$inst getMaster] isBlock] || [llength $outputs] != 1} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# a synchronizer's first stage feeds one flop alone and takes data from another clock or an unclocked port
set asynchronous_ports {rst_n ring_rst_n}
proc first_stage_follower {flop} {
    global clocks asynchronous_ports
    set clock [dict get $clocks $flop]
    set follower [single_follower $flop]
    if {$follower eq ""} {
        return ""
    }
    foreach source [data_sources [$flop findITerm D] 6] {
        if {$source in $asynchronous_ports || ([dict exists $clocks $source] && [dict get $clocks $source] ne $clock)} {
            return $follower
        }
    }
    return ""
}

set clocks [dict create]
set problems {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend problems "[$inst getName] is a $master, not a scan flop"
    } elseif {[is_flop $inst]} {
        dict set clocks $inst [clock_of $inst]
    }
}
# scan inputs reached from a net, through the buffers that repair puts on long hops
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                if {[is_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
                    lappend loads $inst
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $loads
}

set on_chain [dict create]
set chain_count 0
set first_stages 0
for {set port 0} {$port < 64} {incr port} {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    if {$scan_in eq "NULL"} break
    set chain {}
    set net [$scan_in getNet]
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] > 1} {
            lappend problems "chain $port forks at [$net getName]"
            break
        }
        if {![llength $next] || [dict exists $on_chain $next]} break
        lappend chain $next
        dict set on_chain $next $port
        set net [[$next findITerm QN] getNet]
    }
    if {![llength $chain]} {
        lappend problems "scan_in\[$port\] reaches no scan flop"
        continue
    }
    incr chain_count
    set clock [dict get $clocks [lindex $chain 0]]
    foreach flop $chain {
        if {[dict get $clocks $flop] ne $clock} {
            lappend problems "chain $port mixes $clock and [dict get $clocks $flop] at [$flop getName]"
            break
        }
    }
    # the last output reaches scan_out directly or through buffers
    set ends {}
    set nets [list [[[lindex $chain end] findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
                    lappend next [[[$pin getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {"scan_out\[$port\]" ni $ends} {
        lappend problems "chain $port does not end on scan_out\[$port\]"
    }
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set flop [lindex $chain $position]
        set follower [first_stage_follower $flop]
        if {$follower eq ""} continue
        incr first_stages
        if {$position == [llength $chain] - 1} {
            lappend problems "chain $port ends on the synchronizer stage [$flop getName]"
        } elseif {[lindex $chain $position+1] ne $follower} {
            lappend problems "chain $port follows the synchronizer stage [$flop getName] with [[lindex $chain $position+1] getName]"
        }
    }
    puts "chain $port: $clock, [llength $chain] flops"
}
puts "synchronizer first stages on chains: $first_stages"
if {$chain_count != $scan_chain_count} {
    lappend problems "$chain_count chains, expected $scan_chain_count"
}
if {[dict size $on_chain] != [dict size $clocks]} {
    lappend problems "[expr {[dict size $clocks] - [dict size $on_chain]}] scan flops are on no chain"
}
result scan_chains $problems

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
