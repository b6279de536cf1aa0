module shift_power_unread;

  // no functional set-up, so the macro outputs and the logic behind them stay unknown through the shift
  scan_shift_top #(.READ_MACROS(1'b0)) harness ();

endmodule
