module macro_extra_enable;

  timeunit 1ns;
  timeprecision 1ps;

  macro_enable_top harness ();

  // tile 0 enables its BCH macro with every data read, as if the two enables were one
  initial begin
    force harness.dut.g_tile[0].u_data_tile.bch_ce = harness.dut.g_tile[0].u_data_tile.data_ce;
  end

endmodule
