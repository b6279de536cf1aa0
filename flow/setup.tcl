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
