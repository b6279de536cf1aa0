proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set here [file dirname [file normalize [info script]]]
set checkout [file dirname $here]

foreach name {POWER_ACTIVITY_DIR POWER_BREAKDOWN_DIR} {
    if {[setting $name ""] eq ""} {
        fail "$name is not set"
    }
}
set activity_dir $::env(POWER_ACTIVITY_DIR)
set out_dir $::env(POWER_BREAKDOWN_DIR)
set scope [setting POWER_SCOPE activity_top/bench/dut]
set check_dir [setting POWER_CHECK_DIR $activity_dir]
set root_pattern [setting POWER_ROOT_GATE u_root_gate*]
set power_sdc [setting POWER_SDC $checkout/constraints/func_1150.sdc]
# the check reads the phases in this order, and so does this script; the table shows them in the other
set read_order {full idle quarter open}
set phases {full quarter idle open}
# branch gates of the RTL, between the root gate and the units' own gates
set branch_patterns {u_bch_unit_gate.* u_queue_gate.* g_tile*.u_tile_gate.*}

# the inputs, before the long part
set spef [setting POWER_SPEF ""]
if {$spef eq "" || ![file readable $spef]} {
    fail "no parasitics: POWER_SPEF '$spef' is not a readable file"
}
if {[setting POWER_DEF ""] eq "" || ![file readable $::env(POWER_DEF)]} {
    fail "no layout: POWER_DEF '[setting POWER_DEF ""]' is not a readable file"
}
foreach phase $read_order {
    if {![file readable $activity_dir/$phase.saif]} {
        fail "no activity for $phase ($activity_dir/$phase.saif)"
    }
}
file mkdir $out_dir

source $here/power_setup.tcl

if {[catch {sta::cmd_scene} scene]} {
    set scene [sta::cmd_corner]
}

# ---------------------------------------------------------------- cells
# kind of each library cell: buf inv icg seq macro comb, or none for cells without a model (fillers, taps)
array set kind_of_ref {}
proc cell_kind {inst} {
    global kind_of_ref
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        return none
    }
    set ref [$cell name]
    if {[info exists kind_of_ref($ref)]} {
        return $kind_of_ref($ref)
    }
    set lib_cell [get_lib_cells -quiet */$ref]
    if {[llength $lib_cell] != 1} {
        set lib_cell [lindex $lib_cell 0]
    }
    # OpenROAD's own build knows neither is_macro nor is_clock_gate: there a macro is a LEF block, and a
    # clock gate goes by the kit's name for it
    if {[catch {expr {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]}} is_macro]} {
        set master [[ord::get_db] findMaster $ref]
        set is_macro [expr {$master ne "NULL" && $master ne "" && [$master isBlock]}]
    }
    if {$is_macro} {
        set kind macro
    } elseif {[catch {get_property $lib_cell is_clock_gate} is_gate] ? [string match ICG* $ref] : $is_gate} {
        set kind icg
    } elseif {[sta::LibertyCell_is_buffer $cell]} {
        set kind buf
    } elseif {[sta::LibertyCell_is_inverter $cell]} {
        set kind inv
    } elseif {[catch {get_property $lib_cell is_sequential} is_register] ? [info exists ::register_refs($ref)] : $is_register} {
        set kind seq
    } else {
        set kind comb
    }
    set kind_of_ref($ref) $kind
    return $kind
}

proc flavour {ref} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> suffix]} {
        return [dict get {L LVT R RVT SL SLVT} $suffix]
    }
    return other
}

# unit: the first level of the instance name; spare cells together; top-level registers by name;
# empty for the cells that synthesis and repair named without a hierarchy
proc name_unit {name} {
    set dot [string first . $name]
    if {$dot > 0} {
        return [string range $name 0 [expr {$dot - 1}]]
    }
    if {[string match spare_* $name]} {
        return spare_*
    }
    if {[string match {root_enable*} $name]} {
        return (top)
    }
    return ""
}

# the register cells of the design, for builds whose library cells have no is_sequential property
array set register_refs {}
foreach inst [all_registers -cells] {
    set register_refs([get_property $inst ref_name]) 1
}
array set kind {}
array set handle {}
array set ref_of {}
set std_cells {}
set macros {}
foreach inst [sta::network_leaf_instances] {
    set k [cell_kind $inst]
    if {$k eq "none"} {
        continue
    }
    set name [get_full_name $inst]
    set kind($name) $k
    set handle($name) $inst
    set ref_of($name) [[$inst liberty_cell] name]
    if {$k eq "macro"} {
        lappend macros $name
    } else {
        lappend std_cells $name
    }
}
puts "cells with a model: [llength $std_cells] standard cells, [llength $macros] macros"

# ---------------------------------------------------------------- clock network, traced from the ports
# each cell reached gets its clock, the nearest gate above it (empty for none) and the cell driving its clock
array set clock_of {}
array set gate_of {}
array set parent_of {}
array set depth_of {}
array set clock_pin_of {}
set other_sinks {}
proc trace {net clock gate parent depth} {
    global clock_of gate_of parent_of depth_of kind clock_pin_of other_sinks
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {![info exists kind($name)]} {
            continue
        }
        set port [get_property $pin lib_pin_name]
        if {[info exists clock_of($name)]} {
            fail "clock reaches $name twice ($port)"
        }
        set clock_of($name) $clock
        set gate_of($name) $gate
        set parent_of($name) $parent
        set depth_of($name) $depth
        set clock_pin_of($name) $port
        set k $kind($name)
        if {$k eq "buf" || $k eq "inv"} {
            set below $gate
        } elseif {$k eq "icg" && $port eq "CLK"} {
            set below $name
        } else {
            if {$k ne "seq" && $k ne "macro"} {
                lappend other_sinks "$name/$port"
            }
            continue
        }
        foreach out [get_pins -of_objects $inst -filter "direction==output"] {
            set next [$out net]
            if {$next ne "NULL" && $next ne ""} {
                trace $next $clock $below $name [expr {$depth + 1}]
            }
        }
    }
}
foreach clock {clk ring_clk} {
    set port [get_ports -quiet $clock]
    if {$port eq ""} {
        fail "no port $clock"
    }
    # OpenROAD's own build finds no net of a port; there the port's net has the port's name
    if {[catch {get_nets -of_objects $port} net] || $net eq ""} {
        set net [get_nets -quiet $clock]
    }
    if {$net eq ""} {
        fail "no net on port $clock"
    }
    trace $net $clock "" "" 0
}
if {[llength $other_sinks] > 0} {
    puts "NOTE clock reaches cells other than buffers, gates and registers: [lrange $other_sinks 0 9]"
}

# the root gate: a gate on the free clock, with no gate above it, of the root gate's name
set roots {}
foreach name [array names clock_of] {
    if {$kind($name) eq "icg" && $clock_of($name) eq "clk" && $gate_of($name) eq "" && [string match $root_pattern $name]} {
        lappend roots $name
    }
}
if {[llength $roots] != 1} {
    fail "root gate $root_pattern not found as one gate on the free clock (found: $roots)"
}
set root [lindex $roots 0]
puts "root gate $root ($ref_of($root)), clock pin depth $depth_of($root) below the clk port"

# buffers on the way from the clk port to the root gate's clock pin
array set to_root {}
set path {}
set up $parent_of($root)
while {$up ne ""} {
    set to_root($up) 1
    set path [linsert $path 0 $up]
    set up $parent_of($up)
}
puts "clock path to the root gate: clk -> [join [concat $path $root/CLK] { -> }]"

proc behind_root {name} {
    global gate_of root
    set gate $gate_of($name)
    while {$gate ne ""} {
        if {$gate eq $root} {
            return 1
        }
        set gate $gate_of($gate)
    }
    return 0
}

proc is_branch {name} {
    global branch_patterns
    foreach pattern $branch_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# clocking of a register: free (no gate on the free clock), root (root gate only), gated (a gate below
# the root gate), free_gated (a gate on the free clock, none of the root gate), ring (ring_clk)
proc flop_class {name} {
    global clock_of gate_of root
    if {![info exists clock_of($name)]} {
        return unclocked
    }
    if {$clock_of($name) ne "clk"} {
        return ring
    }
    set gate $gate_of($name)
    if {$gate eq ""} {
        return free
    }
    if {$gate eq $root} {
        return root
    }
    if {[behind_root $name]} {
        return gated
    }
    return free_gated
}

# row of a standard cell's dynamic power
array set row_of {}
array set unit_of {}
foreach name $std_cells {
    set k $kind($name)
    if {[info exists clock_of($name)] && $k in {buf inv}} {
        set gate $gate_of($name)
        if {$clock_of($name) ne "clk"} {
            set row ring.buf
        } elseif {$gate eq ""} {
            set row [expr {[info exists to_root($name)] ? "free.buf.root_path" : "free.buf.other"}]
        } elseif {$gate eq $root} {
            set row root.buf
        } elseif {[behind_root $name]} {
            set row below.buf
        } else {
            set row free.below
        }
    } elseif {[info exists clock_of($name)] && $k eq "icg"} {
        if {$name eq $root} {
            set row free.root_gate
        } elseif {$clock_of($name) ne "clk"} {
            set row ring.icg
        } elseif {![behind_root $name]} {
            set row free.icg
        } elseif {[is_branch $name]} {
            set row root.icg.branch
        } elseif {[string match {clockgate$*} [lindex [split $name .] end]]} {
            set row root.icg.inferred
        } else {
            set row root.icg.leaf
        }
    } elseif {$k eq "seq" || $k eq "icg"} {
        set row flop.[flop_class $name]
    } else {
        set row comb
    }
    set row_of($name) $row
    set unit_of($name) [name_unit $name]
}

# a gate's unit: that of most of the registers and macros below it, gates below it first
set gates {}
foreach name [array names clock_of] {
    if {$kind($name) eq "icg"} {
        lappend gates [list $depth_of($name) $name]
    }
}
array set below_votes {}
foreach name [array names clock_of] {
    if {$kind($name) in {seq macro} && $gate_of($name) ne ""} {
        dict incr below_votes($gate_of($name)) [name_unit $name]
    }
}
proc majority {votes} {
    set best ""
    set most -1
    foreach unit [lsort [dict keys $votes]] {
        if {$unit ne "" && [dict get $votes $unit] > $most} {
            set best $unit
            set most [dict get $votes $unit]
        }
    }
    return $best
}
foreach entry [lsort -integer -decreasing -index 0 $gates] {
    set name [lindex $entry 1]
    if {$unit_of($name) eq "" || [string match {clockgate$*} [lindex [split $name .] end]]} {
        if {[info exists below_votes($name)]} {
            set unit_of($name) [majority $below_votes($name)]
        }
    }
    if {$gate_of($name) ne "" && $unit_of($name) ne ""} {
        dict incr below_votes($gate_of($name)) $unit_of($name)
    }
}
foreach name $macros {
    set unit_of($name) [name_unit $name]
    set row_of($name) macro
}

# ---------------------------------------------------------------- units of unnamed logic
# logic that synthesis and repair named without a hierarchy belongs to the units whose cells it drives,
# the nearest first (so the cone of a register is its unit's): each such cell takes the units of the
# cells it drives, each load with the weight of its own units, and shares its power out by those weights.
# Logic that drives no named cell takes the units of the cells driving it; the rest is between ports.
array set in_nets {}
array set out_nets {}
array set driver_of {}
array set loads_of {}
foreach name [concat $std_cells $macros] {
    set pins [$handle($name) pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        if {[$pin is_driver]} {
            lappend out_nets($name) $net
            set driver_of($net) $name
        } elseif {[$pin is_load]} {
            lappend in_nets($name) $net
            lappend loads_of($net) $name
        }
    }
    $pins finish
}
array set unit_weights {}
set named 0
set attributed(back) 0
set attributed(forward) 0
foreach name [concat $std_cells $macros] {
    if {[string match *.buf $row_of($name)] || [string match *.root_path $row_of($name)]
        || [string match *.other $row_of($name)] || $row_of($name) eq "free.below"} {
        set unit_of($name) (clock)
    }
    if {$unit_of($name) ne ""} {
        set unit_weights($name) [dict create $unit_of($name) 1.0]
        if {$row_of($name) eq "comb"} {
            incr named
        }
    }
}
foreach direction {back forward} {
    set level [array names unit_weights]
    while {[llength $level] > 0} {
        array unset votes
        array set votes {}
        foreach name $level {
            set reached {}
            if {$direction eq "back"} {
                if {[info exists in_nets($name)]} {
                    foreach net $in_nets($name) {
                        if {[info exists driver_of($net)]} {
                            lappend reached $driver_of($net)
                        }
                    }
                }
            } elseif {[info exists out_nets($name)]} {
                foreach net $out_nets($name) {
                    if {[info exists loads_of($net)]} {
                        lappend reached {*}$loads_of($net)
                    }
                }
            }
            foreach next $reached {
                if {![info exists unit_weights($next)] && $row_of($next) eq "comb"} {
                    if {![info exists votes($next)]} {
                        set votes($next) {}
                    }
                    dict for {unit weight} $unit_weights($name) {
                        dict set votes($next) $unit [expr {[dict exists $votes($next) $unit]
                            ? [dict get $votes($next) $unit] + $weight : $weight}]
                    }
                }
            }
        }
        set level [array names votes]
        foreach next $level {
            set sum [tcl::mathop::+ {*}[dict values $votes($next)]]
            set unit_weights($next) [dict map {unit weight} $votes($next) {expr {$weight / $sum}}]
            set unit_of($next) [majority $votes($next)]
            incr attributed($direction)
        }
    }
}
set to_ports 0
foreach name $std_cells {
    if {![info exists unit_weights($name)]} {
        set unit_of($name) (ports)
        set unit_weights($name) [dict create (ports) 1.0]
        incr to_ports
    }
}
puts "logic cells: $named named by unit, $attributed(back) given the units of the cells they drive,\
    $attributed(forward) those of the cells driving them, $to_ports between ports only"

# ---------------------------------------------------------------- counts
set row_labels {
    free.buf.root_path  "clk ahead of root gate: buffers+wires on the path to the root gate"
    free.buf.other      "clk ahead of root gate: buffers+wires to other free sinks only"
    free.root_gate      "root gate ICG itself"
    free.icg            "ICGs on the free clock (not the root gate)"
    free.below          "free clock below its ICGs: buffers+wires"
    root.buf            "root_clk tree: buffers+wires, root gate to gates and flops"
    root.icg.branch     "ICGs below root: RTL branch gates"
    root.icg.leaf       "ICGs below root: RTL leaf gates"
    root.icg.inferred   "ICGs below root: inferred by synthesis"
    below.buf           "below branch/leaf/inferred gates: buffers+wires"
    ring.buf            "ring_clk network: buffers+wires"
    ring.icg            "ring_clk network: ICGs"
    flop.free           "flops on free clk, no gate"
    flop.free_gated     "flops on free clk behind a free-clock ICG"
    flop.root           "flops behind the root gate only"
    flop.gated          "flops behind the root gate and another gate"
    flop.ring           "flops on ring_clk"
    flop.unclocked      "flops reached by no clock"
    comb                "combinational logic (by unit below)"
    leak.LVT            "leakage LVT (_L)"
    leak.RVT            "leakage RVT (_R)"
    leak.SLVT           "leakage SLVT (_SL)"
    leak.other          "leakage, other cells"
}
set rows [dict keys $row_labels]
array set count {comb {} flops {} flop_units {} gates {} rows {} leak {} feeds {} feed_sinks {}}
foreach name $std_cells {
    dict incr count(rows) $row_of($name)
    if {[string match flop.* $row_of($name)]} {
        dict incr count(flops) "$unit_of($name) $row_of($name)"
        dict incr count(flop_units) $unit_of($name)
    } elseif {$row_of($name) eq "comb"} {
        dict for {unit weight} $unit_weights($name) {
            dict set count(comb) $unit [expr {[dict exists $count(comb) $unit] ? [dict get $count(comb) $unit] + $weight : $weight}]
        }
    }
    dict incr count(leak) leak.[flavour $ref_of($name)]
}
foreach row $rows {
    if {[string match leak.* $row]} {
        set n [expr {[dict exists $count(leak) $row] ? [dict get $count(leak) $row] : 0}]
    } else {
        set n [expr {[dict exists $count(rows) $row] ? [dict get $count(rows) $row] : 0}]
    }
    dict set count(row) $row $n
}

set counts_file [open $out_dir/flop_counts.txt w]
puts $counts_file "# registers by unit and clocking: free = free clk, no gate; root = root gate only;\
    gated = root gate and a branch/leaf/inferred gate; free_gated = a gate on the free clock; ring = ring_clk"
puts $counts_file [format "%-18s %6s %6s %6s %10s %6s %6s" unit free root gated free_gated ring total]
set units [lsort [dict keys $count(flop_units)]]
set column_sums {0 0 0 0 0 0}
foreach unit $units {
    set line {}
    foreach class {free root gated free_gated ring} {
        set key "$unit flop.$class"
        lappend line [expr {[dict exists $count(flops) $key] ? [dict get $count(flops) $key] : 0}]
    }
    lappend line [dict get $count(flop_units) $unit]
    set column_sums [lmap a $column_sums b $line {expr {$a + $b}}]
    puts $counts_file [format "%-18s %6d %6d %6d %10d %6d %6d" $unit {*}$line]
}
puts $counts_file [format "%-18s %6d %6d %6d %10d %6d %6d" total {*}$column_sums]
close $counts_file

# the clock buffers' power shared out to the registers, gates and macros that they feed (through buffers
# only), each by the capacitance of its clock pin: an estimate of what each group of sinks costs its tree
array set children {}
foreach name [array names parent_of] {
    if {$parent_of($name) ne ""} {
        lappend children($parent_of($name)) $name
    }
}
array set leaves_memo {}
proc leaves {name} {
    global children kind leaves_memo
    if {[info exists leaves_memo($name)]} {
        return $leaves_memo($name)
    }
    set found {}
    if {[info exists children($name)]} {
        foreach child $children($name) {
            if {$kind($child) in {buf inv}} {
                lappend found {*}[leaves $child]
            } else {
                lappend found $child
            }
        }
    }
    set leaves_memo($name) $found
    return $found
}
array set pin_cap {}
proc clock_pin_cap {name} {
    global ref_of clock_pin_of pin_cap
    set key $ref_of($name)/$clock_pin_of($name)
    if {![info exists pin_cap($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        set pin_cap($key) [expr {$lib_pin eq "" ? 1.0 : [get_property $lib_pin capacitance]}]
    }
    return $pin_cap($key)
}
proc sink_group {name} {
    global kind row_of unit_of
    switch -- $kind($name) {
        seq {return "flops [string range $row_of($name) 5 end] $unit_of($name)"}
        icg {return "gate $row_of($name) $unit_of($name)"}
        macro {return "macro clock pins $unit_of($name)"}
    }
    return "other $name"
}
array set feed_share {}
foreach name [array names clock_of] {
    if {$kind($name) ni {buf inv}} {
        continue
    }
    set weights {}
    set sum 0.0
    foreach leaf [leaves $name] {
        set cap [clock_pin_cap $leaf]
        dict set weights [sink_group $leaf] [expr {[dict exists $weights [sink_group $leaf]] ? [dict get $weights [sink_group $leaf]] + $cap : $cap}]
        set sum [expr {$sum + $cap}]
    }
    if {$sum > 0.0} {
        set feed_share($name) [dict map {group weight} $weights {expr {$weight / $sum}}]
        dict for {group weight} $weights {
            dict incr count(feeds) "$row_of($name)|$group" 0
        }
    } else {
        # a buffer whose outputs reach no clock pin through buffers, such as one that feeds a gate's enable
        set feed_share($name) [dict create "no clock sink" 1.0]
        dict incr count(feeds) "$row_of($name)|no clock sink" 0
        dict incr count(feed_sinks) "$row_of($name)|no clock sink" 0
    }
}
array set fed {}
foreach name [array names feed_share] {
    foreach leaf [leaves $name] {
        set key "$row_of($name)|[sink_group $leaf]"
        if {![info exists fed($key,$leaf)]} {
            set fed($key,$leaf) 1
            dict incr count(feed_sinks) $key
        }
    }
}
array unset fed

# every register with its clocking and the gate nearest above it
set file [open $out_dir/flops.txt w]
puts $file "# register unit clocking nearest_gate cell"
foreach name [lsort $std_cells] {
    if {[string match flop.* $row_of($name)]} {
        set gate [expr {[info exists gate_of($name)] && $gate_of($name) ne "" ? $gate_of($name) : "-"}]
        puts $file "$name $unit_of($name) [string range $row_of($name) 5 end] $gate $ref_of($name)"
    }
}
close $file

# gates on the free clock by unit, and gates below the root gate by row and unit
set gates_file [open $out_dir/gate_units.txt w]
foreach name [lsort [array names clock_of]] {
    if {$kind($name) eq "icg"} {
        dict incr count(gates) "$row_of($name) $unit_of($name)"
    }
}
foreach key [lsort [dict keys $count(gates)]] {
    puts $gates_file [format "%-20s %-18s %5d" {*}$key [dict get $count(gates) $key]]
}
close $gates_file

# ---------------------------------------------------------------- power of each phase
proc report_rows {path} {
    set rows [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set rows $group $total
        }
    }
    close $file
    foreach group {Total Macro Pad} {
        if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
            return {}
        }
    }
    return $rows
}

proc add {table key values} {
    upvar $table sums
    if {![info exists sums($key)]} {
        set sums($key) {0.0 0.0 0.0}
    }
    set sums($key) [lmap a $sums($key) b $values {expr {$a + 1000.0 * $b}}]
}

set csv [open $out_dir/breakdown.csv w]
puts $csv "phase,table,row,cells,internal_mw,switching_mw,leakage_mw,dynamic_mw,label"
array set result {}
array set cells_mw {}
array set check_mw {}
foreach phase $read_order {
    set saif $activity_dir/$phase.saif
    read_saif -scope $scope $saif
    report_activity_annotation > $out_dir/$phase.annotation.txt
    set file [open $out_dir/$phase.annotation.txt]
    set text [read $file]
    close $file
    if {![regexp {saif\s+(\d+)\s+unannotated\s+(\d+)} $text -> annotated unannotated]
        || $unannotated > 0.001 * ($annotated + $unannotated)} {
        fail "pins without activity in $phase: [string trim $text]"
    }
    report_power -digits 6 > $out_dir/$phase.power.txt
    set totals [report_rows $out_dir/$phase.power.txt]
    if {$totals eq {}} {
        fail "no total of phase $phase in $out_dir/$phase.power.txt"
    }
    set cells [expr {1000.0 * ([dict get $totals Total] - [dict get $totals Macro] - [dict get $totals Pad])}]
    if {$cells <= 0.0} {
        fail "no standard-cell power in phase $phase"
    }
    set cells_mw($phase) $cells
    set groups [dict create]
    set file [open $out_dir/$phase.power.txt]
    foreach text [split [read $file] "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> group internal switching leakage]} {
            dict set groups $group [expr {1000.0 * ($internal + $switching)}]
        }
    }
    close $file

    array unset sums
    array set sums {}
    set top {}
    foreach name $std_cells {
        lassign [sta::instance_power $handle($name) $scene] internal switching leakage total
        add sums row.$row_of($name) [list $internal $switching 0.0]
        add sums leak.[flavour $ref_of($name)] [list 0.0 0.0 $leakage]
        if {[string match flop.* $row_of($name)]} {
            add sums "flop.$unit_of($name) $row_of($name)" [list $internal $switching 0.0]
            add sums unitflop.$unit_of($name) [list $internal $switching 0.0]
        } elseif {$row_of($name) eq "comb"} {
            dict for {unit weight} $unit_weights($name) {
                add sums comb.$unit [list [expr {$weight * $internal}] [expr {$weight * $switching}] 0.0]
            }
        } elseif {$kind($name) eq "icg"} {
            add sums "gate.$row_of($name) $unit_of($name)" [list $internal $switching 0.0]
        } elseif {[info exists feed_share($name)]} {
            dict for {group share} $feed_share($name) {
                add sums "feed.$row_of($name)|$group" [list [expr {$share * $internal}] [expr {$share * $switching}] 0.0]
            }
        }
        lappend top [list $name [expr {1000.0 * $total}] [expr {1000.0 * ($internal + $switching)}]]
    }
    foreach name $macros {
        add sums macro [lrange [sta::instance_power $handle($name) $scene] 0 2]
    }
    set result($phase) [array get sums]

    # the rows must add up to the phase's standard-cell total
    set sum 0.0
    foreach key [array names sums] {
        if {[string match row.* $key] || [string match leak.* $key]} {
            set sum [expr {$sum + [tcl::mathop::+ {*}$sums($key)]}]
        }
    }
    set gap [expr {($sum - $cells) / $cells}]
    puts [format "phase %s: standard cells %.4f mW, rows add to %.4f mW (%+.3f%%), macros %.4f mW" \
        $phase $cells $sum [expr {100.0 * $gap}] [tcl::mathop::+ {*}$sums(macro)]]
    if {abs($gap) > 0.005} {
        fail [format "rows of %s add to %.4f mW, not %.4f mW" $phase $sum $cells]
    }

    # report_power's own groups, for comparison: its clock group is the clock network traced here
    set mine [dict create Clock 0.0 Sequential 0.0 Combinational 0.0]
    foreach key [array names sums] {
        if {![string match row.* $key]} {
            continue
        }
        set dynamic [expr {[lindex $sums($key) 0] + [lindex $sums($key) 1]}]
        if {[string match row.flop.* $key]} {
            dict set mine Sequential [expr {[dict get $mine Sequential] + $dynamic}]
        } elseif {$key eq "row.comb"} {
            dict set mine Combinational [expr {[dict get $mine Combinational] + $dynamic}]
        } else {
            dict set mine Clock [expr {[dict get $mine Clock] + $dynamic}]
        }
    }
    set text "phase $phase: internal+switching, these rows against report_power's groups:"
    dict for {group value} $mine {
        if {[dict exists $groups $group]} {
            append text [format " %s %.4f/%.4f mW" [string tolower $group] $value [dict get $groups $group]]
        }
    }
    puts $text

    # and the phase's total must be the check's
    if {$check_dir ne ""} {
        set checked [expr {[file readable $check_dir/$phase.power.txt] ? [report_rows $check_dir/$phase.power.txt] : {}}]
        if {$checked eq {}} {
            fail "no total of phase $phase from the check in $check_dir/$phase.power.txt"
        }
        set check_mw($phase) [expr {1000.0 * ([dict get $checked Total] - [dict get $checked Macro] - [dict get $checked Pad])}]
        set gap [expr {($cells - $check_mw($phase)) / $check_mw($phase)}]
        puts [format "phase %s: the check reports %.4f mW of standard cells (%+.3f%%)" $phase $check_mw($phase) [expr {100.0 * $gap}]]
        if {abs($gap) > 0.01} {
            fail [format "phase %s gives %.4f mW, the check %.4f mW" $phase $cells $check_mw($phase)]
        }
    }

    foreach key [lsort [array names sums]] {
        lassign $sums($key) internal switching leakage
        if {[regexp {^(row|leak)\.(.*)$} $key -> table row]} {
            set full_row [expr {$table eq "row" ? $row : "leak.$row"}]
            set n [dict get $count(row) $full_row]
            set table summary
            set row $full_row
        } elseif {[regexp {^flop\.(\S+) flop\.(\S+)$} $key -> unit class]} {
            set table flops
            set row "$unit $class"
            set n [dict get $count(flops) "$unit flop.$class"]
        } elseif {[regexp {^unitflop\.(.*)$} $key -> unit]} {
            set table flop_units
            set row $unit
            set n [dict get $count(flop_units) $unit]
        } elseif {[regexp {^comb\.(.*)$} $key -> unit]} {
            set table comb
            set row $unit
            set n [expr {round([dict get $count(comb) $unit])}]
        } elseif {[regexp {^feed\.(.*)$} $key -> row]} {
            set table feeds
            set n [dict get $count(feed_sinks) $row]
        } elseif {[regexp {^gate\.(\S+) (.*)$} $key -> row unit]} {
            set table gates
            set row "$row $unit"
            set n [dict get $count(gates) "$row"]
        } else {
            set table macro
            set row macros
            set n [llength $macros]
        }
        set label [expr {$table eq "summary" ? [dict get $row_labels $row] : $row}]
        puts $csv [format "%s,%s,\"%s\",%d,%.6f,%.6f,%.6f,%.6f,\"%s\"" $phase $table $row $n $internal $switching $leakage \
            [expr {$internal + $switching}] $label]
    }

    # and the tables by unit, gate and sink must add up to their rows of the summary
    set parts [dict create flop. {row.flop.} unitflop. {row.flop.} comb. {row.comb} gate. {row.free.root_gate row.free.icg row.root.icg. row.ring.icg} \
        feed. {row.free.buf. row.free.below row.root.buf row.below.buf row.ring.buf}]
    dict for {prefix wholes} $parts {
        set part 0.0
        set whole 0.0
        foreach key [array names sums] {
            if {[string match $prefix* $key] && ![string match row.* $key]} {
                set part [expr {$part + [lindex $sums($key) 0] + [lindex $sums($key) 1]}]
            }
            foreach pattern $wholes {
                if {[string match $pattern* $key]} {
                    set whole [expr {$whole + [lindex $sums($key) 0] + [lindex $sums($key) 1]}]
                }
            }
        }
        if {abs($part - $whole) > 0.005 * $cells} {
            fail [format "the %s* table of %s adds to %.4f mW, its rows to %.4f mW" $prefix $phase $part $whole]
        }
    }

    set file [open $out_dir/$phase.instances.txt w]
    puts $file "# standard cells of highest total power in phase $phase: instance cell row unit total_mw dynamic_mw"
    foreach entry [lrange [lsort -real -decreasing -index 1 $top] 0 199] {
        lassign $entry name total dynamic
        puts $file [format "%-60s %-24s %-18s %-18s %.5f %.5f" $name $ref_of($name) $row_of($name) $unit_of($name) $total $dynamic]
    }
    close $file
}
close $csv

# ---------------------------------------------------------------- tables
proc value {phase key index} {
    global result
    set sums $result($phase)
    if {![dict exists $sums $key]} {
        return 0.0
    }
    set values [dict get $sums $key]
    if {$index eq "dynamic"} {
        return [expr {[lindex $values 0] + [lindex $values 1]}]
    }
    if {$index eq "total"} {
        return [tcl::mathop::+ {*}$values]
    }
    return [lindex $values 2]
}

set table_file [open $out_dir/breakdown.txt w]
proc out {text} {
    global table_file
    puts $text
    puts $table_file $text
}
proc line {label n values} {
    set text [format "%-66s %6s" $label $n]
    foreach v $values {
        append text [format " %9.4f" $v]
    }
    out $text
}

set header [format "%-66s %6s" "row (mW at TT; dynamic = internal + switching)" cells]
foreach phase $phases {
    append header [format " %9s" $phase]
}
out ""
out "TABLE summary"
out $header
foreach row $rows {
    set n [dict get $count(row) $row]
    if {$n == 0} {
        continue
    }
    if {[string match leak.* $row]} {
        line [dict get $row_labels $row] $n [lmap p $phases {value $p $row leakage}]
    } else {
        line [dict get $row_labels $row] $n [lmap p $phases {value $p row.$row dynamic}]
    }
}
line "standard cells, sum of rows" [llength $std_cells] [lmap p $phases {
    set s 0.0
    foreach key [dict keys $result($p)] {
        if {[string match row.* $key]} {
            set s [expr {$s + [value $p $key dynamic]}]
        } elseif {[string match leak.* $key]} {
            set s [expr {$s + [value $p $key leakage]}]
        }
    }
    set s
}]
line "standard cells, report_power total" "" [lmap p $phases {set cells_mw($p)}]
if {$check_dir ne ""} {
    line "standard cells, the power-ratios check" "" [lmap p $phases {set check_mw($p)}]
}
line "macros (internal+switching+leakage), apart" [llength $macros] [lmap p $phases {value $p macro total}]
line "share of full load, standard cells (%)" "" [lmap p $phases {expr {100.0 * $cells_mw($p) / $cells_mw(full)}}]

out ""
out "TABLE flops (internal + output switching) by unit and clocking"
out $header
foreach key [lsort [dict keys $count(flops)]] {
    lassign $key unit row
    set class [string range $row 5 end]
    line "$unit $class" [dict get $count(flops) $key] [lmap p $phases {value $p "flop.$unit $row" dynamic}]
}
out ""
out "TABLE flops by unit"
out $header
foreach unit $units {
    line $unit [dict get $count(flop_units) $unit] [lmap p $phases {value $p unitflop.$unit dynamic}]
}
out ""
out "TABLE combinational logic by unit (cells without a hierarchy in their name given one by connectivity)"
out $header
foreach unit [lsort [dict keys $count(comb)]] {
    line $unit [expr {round([dict get $count(comb) $unit])}] [lmap p $phases {value $p comb.$unit dynamic}]
}
out ""
out "TABLE clock gates (internal + switching of the gated clock net) by row and unit of the registers below"
out $header
foreach key [lsort [dict keys $count(gates)]] {
    line $key [dict get $count(gates) $key] [lmap p $phases {value $p "gate.$key" dynamic}]
}

out ""
out "TABLE clock buffers+wires shared out to the sinks they feed, by clock-pin capacitance (cells = sinks fed)"
out $header
foreach key [lsort [dict keys $count(feeds)]] {
    set n [dict get $count(feed_sinks) $key]
    line [string map {| " -> "} $key] $n [lmap p $phases {value $p "feed.$key" dynamic}]
}

out ""
out "TABLE flop clocking counts"
set file [open $out_dir/flop_counts.txt]
out [string trimright [read $file]]
close $file
close $table_file
puts "BREAKDOWN PASS"
