set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
read_def $::env(FLOW_INPUT)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports [file tail $::env(FLOW_OUTPUT)]]
file mkdir [file dirname $reports]
global_connect

check_placement
check_filled
check_macros
check_supplies 1
check_constrained

write_db $::env(FLOW_OUTPUT).odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUTPUT).v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
write_stage_reports $reports
source $flow_dir/../scripts/clock_report.tcl
