set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)

read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# one corner a session, so that the view carries that corner's delays alone
foreach vt $vt_tags {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# the integrator's own driver comes in front of every input, so the view counts none
set_drive 0 [all_inputs]
write_timing_model -library_name llc_bank_$corner $view_dir/llc_bank_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $view_dir/llc_bank.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/llc_bank.v
    write_spef $view_dir/llc_bank.spef
}
