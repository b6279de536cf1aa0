set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM views are typical only, so their delays take twice the derate of the cells, and their setup checks grow alike
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# port budgets count from the register nearest the mean clock arrival, setup at the slow corner and hold at
# the fast one; with both corners in one session, one register for both sits 15 ps off the fast mean, and
# hold repair then left scan input paths 16 ps short of what a session with the fast corner alone reads
proc port_clock {clock check} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        return [at_mean_arrival $clock]
    }
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} {
        return [list -clock $clock]
    }
    set means {}
    dict for {corner pins} $found {
        lappend means $corner [::clock_arrival::mean $pins]
    }
    set means [lsort -real -stride 2 -index 1 $means]
    set corner [lindex $means [expr {$check eq "min" ? 0 : "end-1"}]]
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
set core_setup [port_clock clk max]
set core_hold [port_clock clk min]
set ring_setup [port_clock ring_clk max]
set ring_hold [port_clock ring_clk min]

# request interface
set request_inputs [get_ports {req_valid req_addr[*] req_op[*] req_wdata[*] req_mask[*]}]
set_input_delay {*}$core_setup -max 425 $request_inputs
set_input_delay {*}$core_hold -min 0 $request_inputs
set_output_delay {*}$core_setup -max 425 [get_ports req_ready]
set_output_delay {*}$core_hold -min 0 [get_ports req_ready]

# response interface
set response_outputs [get_ports {rsp_valid rsp_data[*] rsp_status[*]}]
set_input_delay {*}$core_setup -max 470 [get_ports rsp_ready]
set_input_delay {*}$core_hold -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_setup -max 470 $response_outputs
set_output_delay {*}$core_hold -min 0 $response_outputs

# ring interface
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_setup -max 4000 $ring_inputs
set_input_delay {*}$ring_hold -min 0 $ring_inputs
set_output_delay {*}$ring_setup -max 4000 $ring_outputs
set_output_delay {*}$ring_hold -min 0 $ring_outputs

# test interface
# chains 0 to 14 shift on clk and chain 15 on ring_clk, as the stitching script builds them
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_setup -max $test_port_delay [get_ports $core_scan_in]
set_input_delay {*}$core_hold -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_setup -max $test_port_delay [get_ports $core_scan_out]
set_output_delay {*}$core_hold -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_setup -max $test_port_delay [get_ports {scan_in[15]}]
set_input_delay {*}$ring_hold -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_setup -max $test_port_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_hold -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and ring_rst_n are asynchronous and feed only the first flops of reset_sync (rst_n on clk, ring_rst_n on
# ring_clk and on clk in the register crossing), so they get a bound instead of a clocked budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# handshake_sync holds its data stable while the request passes two flops, so the data path is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the same crossings have no hold relation, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
