# part: top builds the bank with the register bank as a black box, bank_regs builds the register bank alone;
# scripts/join_netlist.py joins the two, so that a change inside the register bank leaves the rest's netlist
# as it was, byte for byte
lassign $argv part out_dir threads
set rtl_files [lrange $argv 3 end]
if {$part ni {top bank_regs}} {
    error "synth.tcl: unknown part $part"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# slow corner, LVT first so that flops and clock gates come from it
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# without a model the box's pins count as untimed, and every enable that they reach keeps its multiplexer
# (SEQ-011: 202 bits with a late or untimed enable, against none flat)
if {$part eq "top"} {
    read_liberty $::env(SYNTH_BOX_MODEL)
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]

# DFFHQx4 has no scan twin, scan flops come in by the layout's swap, and only LVT gives registers
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASR* SDF* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

if {$part eq "top"} {
    set_reset_inputs {rst_n ring_rst_n}
} else {
    set_reset_inputs {rst_n}
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L

if {$part eq "top"} {
    read_rtl -blackbox bank_regs -top llc_bank {*}$rtl_files
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
} else {
    read_rtl -top bank_regs {*}$rtl_files
    read_sdc constraints/bank_regs.sdc
}

# the clock gates of the RTL stay as written, also where an enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
write_hints $out_dir/stages
report_results
set top [expr {$part eq "top" ? "llc_bank" : "bank_regs"}]
write_netlist $out_dir/$top.v
write_reference $out_dir/reference.v
