# every query in the constraints must find something, so that a renamed port or lost register stops the flow
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraint query matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query $strict_queries {
    rename $query {}
    rename loose_$query $query
}

source $platform_dir/setRC.tcl

# the cells that synthesis bars, with the scan flops free
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* DHL* DLL*}

# sign-off reads the fast corner's mean clock arrival, from which every port budget counts, about 10 ps
# earlier than this flow does with its own extraction and cell views; a scan input reaches the first flop of
# its chain through one port buffer, which leaves it the least hold slack of all ports, so those flops get that
# much more hold margin here
set chain_heads {}
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {[llength $clock_pin]} {
        lappend chain_heads $clock_pin
    }
}
if {[llength $chain_heads]} {
    set_clock_uncertainty -hold $port_hold_uncertainty [lsort -unique $chain_heads]
}

# the other input registers count from the same mean, and their repair to the ECO's margin left sign-off
# 0.3 ps under its 10 ps hold target at FF on req_wdata, so they get a smaller share of that margin
set input_registers {}
foreach pin [get_fanout -from [get_ports {req_* rsp_ready ring_in_*}] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {[llength $clock_pin]} {
        lappend input_registers $clock_pin
    }
}
set input_registers [lsort -unique $input_registers]
if {[llength $chain_heads]} {
    set input_registers [lmap pin $input_registers {if {$pin in $chain_heads} continue; set pin}]
}
if {[llength $input_registers]} {
    set_clock_uncertainty -hold $input_hold_uncertainty $input_registers
}
