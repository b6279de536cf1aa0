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
read_sdc $flow_dir/../constraints/$mode.sdc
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

# estimate note at the head of the model
set channel [open $view_dir/$view_name.lib.new]
set model [read $channel]
close $channel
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

# worst port slack of the flat layout, for the comparison with the model at the integrator's trial
set port_groups {
    request_inputs from {req_valid req_addr[*] req_op[*] req_wdata[*] req_mask[*]}
    request_ready to {req_ready}
    response_ready from {rsp_ready}
    response_outputs to {rsp_valid rsp_data[*] rsp_status[*]}
    ring_inputs from {ring_in_valid ring_in_data[*]}
    ring_outputs to {ring_out_valid ring_out_data[*]}
    scan_inputs from {scan_in[*]}
    scan_outputs to {scan_out[*]}
    resets from {rst_n ring_rst_n}
}
set table [open $view_dir/$view_name.ports.tsv w]
foreach {group side ports} $port_groups {
    set slacks {}
    foreach check {max min} {
        set path [lindex [find_timing_paths -$side [get_ports $ports] -path_delay $check -sort_by_slack] 0]
        lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
    }
    puts $table [join [list $group $side $ports {*}$slacks] \t]
}
close $table
