set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)
set view_name llc_bank_${mode}_$corner

read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# one corner at a time, because with several loaded the fast model takes the slow clock to output
foreach vt $vt_tags {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $::env(FLOW_INPUT)
read_spef $::env(VIEW_SPEF)

# the model counts the clock port's driving cell into every arc, so the drivers are held back while the
# constraints are read and the model is written, and put on afterwards for the port budgets
rename set_driving_cell constraint_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
    lappend ::held_drivers $args
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename constraint_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name $view_name -cell_name llc_bank $view_dir/$view_name.lib.new

# paths that meet an SRAM rest on the kit's typical-only SRAM view
set srams {}
set sram_inputs {}
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    dict set srams $name 1
    lappend sram_clocks [get_pins $name/$macro_clock_pin]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_full_name $pin] ne "$name/$macro_clock_pin"} {
            lappend sram_inputs $pin
        }
    }
}
set touched {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -to $sram_inputs -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1] {
    lappend touched [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -from $sram_clocks -to [all_outputs] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1] {
    lappend touched [get_full_name [get_property $path endpoint]]
}
set touched [lsort -unique $touched]
set worst_through_sram 0
foreach point [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[dict exists $srams [file dirname $pin_name]]} {
        set worst_through_sram 1
    }
}

# reset inputs
# The constraints bound rst_n and ring_rst_n with -ignore_clock_latency, but the model's setup arcs count
# from the clock pin and take the clock latency off. Each setup arc of these ports therefore gets back the
# largest early clock arrival at the port's synchronizer flops, taken for every row at that row's clock slew.
set latency_free_ports {rst_n ring_rst_n}
set synchronizers {}
foreach port $latency_free_ports {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1] {
        set clock [get_full_name [get_property [get_property $path endpoint_clock] sources]]
        dict lappend synchronizers [list $port $clock] [get_property $path endpoint_clock_pin]
    }
}

# input capacitance for hold
# Each input's capacitance in the model is that of its whole net, wire included. A driver is slower into
# that lumped load than into the layout's RC net, which gave the request inputs up to 5 ps more hold slack
# than the layout has. The low end of each input's capacitance range, which early analysis takes, is
# therefore the capacitance of the net's pins alone, a bound for any driver.
set pin_loads {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    with_output_to_variable report [list report_net -digits 6 $name]
    if {![regexp {Pin capacitance: ([0-9.]+)} $report -> load]} {
        error "no pin capacitance reported on the net of $name"
    }
    dict set pin_loads $name $load
}

set channel [open $view_dir/$view_name.lib.new]
set lines [split [read $channel] \n]
close $channel

set templates {}
foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
        set axis {}
    } elseif {[regexp {^\s*variable_1 : (\w+);} $line -> variable]} {
        lappend axis $variable
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
        dict set templates $template [list {*}$axis [split $values ,]]
    }
}

set latencies {}
set lowered {}
set name ""
set port ""
set result {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
        set port [expr {$name in $latency_free_ports ? $name : ""}]
    } elseif {[dict exists $pin_loads $name]
            && [regexp {^(\s*(?:rise|fall)_capacitance_range \()[^,]*(,.*)$} $line -> before after]} {
        set line "$before[dict get $pin_loads $name]$after"
        dict set lowered $name 1
    } elseif {$port ne ""} {
        if {[regexp {related_pin : "(\w+)";} $line -> clock]} {
            if {![dict exists $synchronizers [list $port $clock]]} {
                error "the model has an arc from $clock to $port, where the layout has no timed path"
            }
        } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
            if {![regexp {^setup_(rising|falling)$} $timing_type -> edge]} {
                error "the model has a $timing_type arc at $port, which would keep the clock latency"
            }
            set edge [dict get {rising rise falling fall} $edge]
        } elseif {[regexp {_constraint\((\w+)\) \{} $line -> template]} {
            if {![dict exists $templates $template]
                    || [lindex [dict get $templates $template] 0] ne "related_pin_transition"} {
                error "the setup arc of $port to $clock is not indexed by clock slew first"
            }
            set slews [lindex [dict get $templates $template] 1]
            set row 0
        } elseif {[regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> before values after]} {
            set slew [lindex $slews $row]
            if {![dict exists $latencies [list $port $clock] [list $edge $slew]]} {
                set_input_transition $slew [get_ports $clock]
                set latest 0.0
                foreach pin [dict get $synchronizers [list $port $clock]] {
                    set latest [expr {max($latest, [get_property $pin arrival_min_$edge])}]
                }
                dict set latencies [list $port $clock] [list $edge $slew] $latest
            }
            set latency [dict get $latencies [list $port $clock] [list $edge $slew]]
            set line "$before[join [lmap value [split $values ,] {format %.2f [expr {$value + $latency}]}] ,]$after"
            incr row
        }
    }
    lappend result $line
}
set model [join $result \n]
foreach name [dict keys $pin_loads] {
    if {![dict exists $lowered $name]} {
        error "the model has no capacitance range at $name"
    }
}

dict for {key pins} $synchronizers {
    lassign $key port clock
    if {![dict exists $latencies $key]} {
        error "the model has no setup arc from $clock to $port"
    }
    set_input_transition 0 [get_ports $clock]
    set raised [lsort -real [dict values [dict get $latencies $key]]]
    puts [format "%s to %s at %s: setup arcs raised by %.1f to %.1f ps" $port $clock \
        [join [lmap pin $pins {get_full_name $pin}] {, }] [lindex $raised 0] [lindex $raised end]]
}

# estimate note at the head of the model
set note "/* Estimate where a path meets an SRAM: the SRAM timing is the kit's one typical view, which serves\n"
append note "   every corner with 10% derates early and late, as in the bank's constraints.\n"
append note "   Ports with a path to or from an SRAM: [expr {[llength $touched] ? [join $touched {, }] : {none}}].\n"
append note "   The worst internal path, which sets minimum_period on clk, [expr {$worst_through_sram ? {passes} : {does not pass}}]\
    through an SRAM. */\n"
set head [string first "library (" $model]
set channel [open $view_dir/$view_name.lib w]
puts -nonewline $channel "[string range $model 0 [expr {$head - 1}]]$note[string range $model $head end]"
close $channel
file delete $view_dir/$view_name.lib.new

# early and late clock arrival at the register nearest the mean, with the port drivers on, from which the
# constraints count the port budgets and which the stand-alone SDC takes as figures
foreach call $held_drivers {
    set_driving_cell {*}$call
}
set arrival [open $view_dir/$view_name.arrival w]
puts $arrival "# clock, mean arrival, early and late arrival at the register nearest the mean (ps), and that register"
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $arrival [format "%s %.1f %.1f %.1f %s" $clock [mean_clock_arrival $clock] $early $late [get_full_name $reference]]
}
close $arrival

# worst slack at every port of the flat layout, for the comparison with the views at the integrator's trial
set port_groups {
    request_inputs {req_valid req_addr[*] req_op[*] req_wdata[*] req_mask[*]}
    request_ready {req_ready}
    response_ready {rsp_ready}
    response_outputs {rsp_valid rsp_data[*] rsp_status[*]}
    ring_inputs {ring_in_valid ring_in_data[*]}
    ring_outputs {ring_out_valid ring_out_data[*]}
    scan_inputs {scan_in[*]}
    scan_outputs {scan_out[*]}
    test_controls {scan_en test_mode}
    resets {rst_n ring_rst_n}
}
set group_of {}
foreach {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
        dict set group_of [get_full_name $port] $group
    }
}
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set ports [get_full_name $port] $port
}
set table [open $view_dir/$view_name.ports.tsv w]
puts $table [join {port group setup hold} \t]
foreach name [lsort -dictionary [dict keys $ports]] {
    if {![dict exists $group_of $name]} {
        error "port $name is in no group"
    }
    set row [list $name [dict get $group_of $name]]
    foreach check {max min} {
        set slack [get_property [dict get $ports $name] slack_$check]
        lappend row [expr {abs($slack) < 1e20 ? [format %.1f $slack] : "none"}]
    }
    puts $table [join $row \t]
}
close $table
