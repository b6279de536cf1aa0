package macro_probe_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // macro kinds, in the order of the plan's storage table
  localparam int KIND_DATA = 0;
  localparam int KIND_SECDED = 1;
  localparam int KIND_BCH = 2;
  localparam int KIND_TAG = 3;

  // one entry for each macro clock edge with ce_in not low
  realtime enable_time[$];
  int enable_kind[$];
  string enable_macro[$];
  bit enable_unknown[$];

  function automatic void record(int kind, string macro, bit unknown);
    enable_time.push_back($realtime);
    enable_kind.push_back(kind);
    enable_macro.push_back(macro);
    enable_unknown.push_back(unknown);
  endfunction

endpackage
