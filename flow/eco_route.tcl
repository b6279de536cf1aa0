set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set_thread_count $::env(ECO_THREADS)
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set output $::env(ECO_OUTPUT)

# physical views only, since nothing here is timed
read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(ECO_INPUT_DEF)
set block [ord::get_db_block]

# nets to route
set eco_nets {}
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is not in $::env(ECO_INPUT_DEF)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        error "eco: net $name is special, a supply or a clock"
    }
    dict set eco_nets $name $net
}
close $file

# the router moves wires of other nets to make way, so every other net becomes special and its shapes special
# wires, which the router and global router take as fixed obstructions
set held 0
set held_shapes 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $held_shapes shapes, [dict size $eco_nets] nets to route"

# a listed net is routed whole, so any wire left on it goes
dict for {name net} $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts "eco: wire of $name removed before routing"
        odb::dbWire_destroy $wire
    }
}

# gcells beside the held wires can read full while tracks are still free, so overflow is accepted here and
# the detailed router's violation count decides
set_routing_layers -signal $bottom_layer-$top_layer
file delete $output.congestion.rpt
global_route -congestion_report_file $output.congestion.rpt -allow_congestion -verbose

detailed_route -output_drc $output.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $detail_route_iterations -no_timing -verbose 1

# violations left by the router, and antennas on the routed nets
set violations 0
if {[file exists $output.drc.rpt]} {
    set report [open $output.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
set antennas 0
dict for {name net} $eco_nets {
    incr antennas [check_antennas -net $name]
}
set unrouted {}
dict for {name net} $eco_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
puts "eco: router violations $violations, antenna violations $antennas, unrouted nets [llength $unrouted] $unrouted"

# held nets leave the DEF as special nets, so only the listed nets' wiring may be taken from it
write_def $output.def
if {$violations || $antennas || [llength $unrouted]} {
    error "eco: routing of the listed nets is not clean, see $output.drc.rpt"
}
