set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}

read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
