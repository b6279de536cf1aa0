set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl
read_db $::env(FLOW_INPUT)
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports [file tail $::env(FLOW_OUTPUT)]]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

check_macros
check_supplies 1
check_constrained

# reports
estimate_parasitics -placement
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports.setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.setup_paths.rpt
set summary [open $reports.summary.rpt w]
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max]]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
