set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set view_dir $::env(VIEW_DIR)

read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abstract with every layer in use blocked over the whole die
write_abstract_lef -bloat_occupied_layers $view_dir/llc_bank.lef.new

# the abstract writer gives the supply pins the grid's M9 straps alone, so the M8 straps under the bumps
# are added from the special wires of the database to the same ports
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} continue
            dict lappend straps [$net getName] [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
set channel [open $view_dir/llc_bank.lef.new]
set lines [split [read $channel] \n]
close $channel
set abstract {}
set supply ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set supply [expr {[dict exists $straps $pin] ? $pin : ""}]
    }
    if {$supply ne "" && $line eq "    END"} {
        lappend abstract "      LAYER M8 ;" {*}[dict get $straps $supply]
        dict unset straps $supply
        set supply ""
    }
    lappend abstract $line
}
if {[dict size $straps]} {
    error "no supply pin in the abstract for [dict keys $straps]"
}
set channel [open $view_dir/llc_bank.lef w]
puts -nonewline $channel [join $abstract \n]
close $channel
file delete $view_dir/llc_bank.lef.new

# physical cells carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/llc_bank.v

# one extraction with the kit's rules, which sign-off also takes for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/llc_bank.spef
