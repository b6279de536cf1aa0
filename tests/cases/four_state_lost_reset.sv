module four_state_lost_reset;

  timeunit 1ns;
  timeprecision 1ps;

  four_state_top harness ();

  // the east status register as if it had no reset: it keeps X until the first response loads it
  initial begin
    force harness.bench.dut.u_rsp_queue.rsp_status = llc_pkg::status_t'(2'bx);
    wait (harness.bench.dut.core_rst_n === 1'b1);
    release harness.bench.dut.u_rsp_queue.rsp_status;
  end

endmodule
