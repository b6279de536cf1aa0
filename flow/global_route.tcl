set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports [file tail $::env(FLOW_OUTPUT)]]

file delete $reports.congestion.rpt
global_route -congestion_report_file $reports.congestion.rpt -allow_congestion -verbose

# the kit's LEF has no antenna rules and no diode cell, so this finds nothing on ASAP7
if {[check_antennas -report_file $reports.antenna.rpt]} {
    repair_antennas -jumper_only
}

# timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental

# limits of slew and load hold in every mode, and the test controls switch in shift, where their buffer trees
# break the slew limit unseen while func holds them constant
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports $test_controls]

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
check_placement
global_connect

check_macros
check_supplies 1
check_constrained

estimate_parasitics -global_routing
write_stage_reports $reports
source $flow_dir/../scripts/clock_report.tcl

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# the congestion report is written only where routes overflow, and detailed routing starts only without it
if {[file exists $reports.congestion.rpt]} {
    error "global routes overflow, see $reports.congestion.rpt"
}
