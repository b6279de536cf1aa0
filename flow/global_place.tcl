set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/libraries.tcl
read_db $::env(FLOW_INPUT)
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
# repair inside the placer adds buffers whose supply pins are left open
global_connect

check_macros
check_supplies
check_constrained

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
