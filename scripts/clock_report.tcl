set clock_report [open $reports.clock.rpt w]
set block [ord::get_db_block]

# registers that ports reach, or that reach ports, which sign-off holds near the mean arrival
set port_registers [dict create]
set data_inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_name $port] in {rst_n ring_rst_n} ? [continue] : $port}
}]
foreach {ports side} [list $data_inputs -from [all_outputs] -to] {
    foreach path [find_timing_paths $side $ports -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
        set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create registers {} macros {} ports {} east {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups macros $pin
            continue
        }
        dict lappend groups registers $pin
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            dict lappend groups ports $pin
        }
        foreach pattern $east_registers {
            if {[string match $pattern [$inst getName]]} {
                dict lappend groups east $pin
            }
        }
    }
    if {$name eq "clk"} {
        dict set groups root_gate [get_pins u_root_gate.u_icg/CLK]
    }

    # insertion delay by group, at each corner
    puts $clock_report "clock $name"
    foreach corner [dict keys $corners] {
        dict for {group pins} $groups {
            if {![llength $pins]} continue
            set times {}
            foreach pin $pins {
                set time [clock_latency $pin $clock $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} continue
            puts $clock_report [format "  %-5s %-10s %5d pins  latency min %6.1f  mean %6.1f  max %6.1f ps" $corner $group \
                [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::max {*}$times]]
        }
    }
}

# skew between registers that share a path
foreach corner [dict keys $corners] {
    foreach side {setup hold} {
        puts $clock_report "\n$corner $side skew"
        with_output_to_variable text [list report_clock_skew -$side -scenes $corner -digits 1]
        puts $clock_report $text
    }
}

# the root gate's enable against its clock
with_output_to_variable text [list report_checks -path_delay max -to [get_pins u_root_gate.u_icg/ENA] \
    -format full_clock -digits 1]
puts $clock_report $text
close $clock_report
