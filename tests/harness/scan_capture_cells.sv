// Flip-flops of the synthesized netlist for the capture reference. The kit's models keep their state
// in a primitive that a bench cannot set, so these take the loaded state by instance name instead.
`define REFERENCE_FLOP(name) \
module name (QN, D, CLK); \
  output QN; \
  input D; \
  input CLK; \
  logic state; \
  assign QN = ~state; \
  always @(posedge CLK) state <= D; \
  always @(scan_capture_pkg::load) scan_capture_pkg::take($sformatf("%m"), state); \
  always @(scan_capture_pkg::report) scan_capture_pkg::give($sformatf("%m"), state); \
endmodule

`REFERENCE_FLOP(DFFHQNx1_ASAP7_75t_L)
`REFERENCE_FLOP(DFFHQNx2_ASAP7_75t_L)
`REFERENCE_FLOP(DFFHQNx3_ASAP7_75t_L)
`REFERENCE_FLOP(DFFHQNx1_ASAP7_75t_R)
`REFERENCE_FLOP(DFFHQNx2_ASAP7_75t_R)
`REFERENCE_FLOP(DFFHQNx3_ASAP7_75t_R)
`REFERENCE_FLOP(DFFHQNx1_ASAP7_75t_SL)
`REFERENCE_FLOP(DFFHQNx2_ASAP7_75t_SL)
`REFERENCE_FLOP(DFFHQNx3_ASAP7_75t_SL)

`undef REFERENCE_FLOP
