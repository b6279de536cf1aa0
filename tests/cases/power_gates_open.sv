module power_gates_open;

  timeunit 1ns;
  timeprecision 1ps;

  activity_top harness ();

  // test_mode opens every clock gate, as a gating fault would
  initial begin
    force harness.bench.dut.test_mode = 1'b1;
  end

endmodule
