set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(FLOW_INPUT)

# physical cells carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUTPUT)
