module activity_top;

  timeunit 1ns;
  timeprecision 1ps;

  llc_bank_tb bench ();

  real start_ns = -1.0;
  real stop_ns = -1.0;
  real open_from_ns = -1.0;

  // runs that share a time must agree there, or their windows would not line up with the
  // phases that an earlier run printed
  function automatic void mark();
    $display("ACTIVITY MARK %0.1f ns cycle %0d requests %0d responses %0d",
             $realtime, bench.cycle, bench.accepted_count, bench.answered_count);
  endfunction

  initial begin
    if ($value$plusargs("start_ns=%f", start_ns)) begin
      #(start_ns);
      mark();
    end
  end

  // the simulator records activity from a start time to the end of the run, so the run ends at the window's end
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      mark();
      $finish;
    end
  end

  // the root gate held open from the given time, so that an idle window shows what the trunk
  // and the registers ahead of the root draw while no stage is valid
  initial begin
    if ($value$plusargs("open_from_ns=%f", open_from_ns)) begin
      #(open_from_ns);
      $display("ROOT GATE OPEN %0.1f ns", $realtime);
      force bench.dut.\u_root_gate.u_icg .ENA = 1'b1;
    end
  end

endmodule
