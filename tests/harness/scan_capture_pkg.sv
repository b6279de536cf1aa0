package scan_capture_pkg;

  // clock whose capture edge comes next, announced half a clock phase ahead of it
  event sample;
  string sampled_clock;

  // state of the reference flip-flops, by hierarchical name
  event load;
  event report;
  bit loaded [string];
  string missing [$];
  string names [$];
  logic values [$];

  function automatic void take(string name, output logic state);
    if (loaded.exists(name)) begin
      state = loaded[name];
    end else begin
      state = 1'bx;
      missing.push_back(name);
    end
  endfunction

  function automatic void give(string name, logic state);
    names.push_back(name);
    values.push_back(state);
  endfunction

endpackage
