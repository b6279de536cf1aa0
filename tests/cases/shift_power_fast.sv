module shift_power_fast;

  // a shift at 125 MHz, which the shift power must refuse
  scan_shift_top #(.HALF_PERIOD_NS(4.0)) harness ();

endmodule
