module plru (
  input  logic       clk,
  input  logic       load_clk,
  input  logic       rst_n,
  input  logic       clear_all,

  // access of a way
  input  logic       update_valid,
  input  logic [5:0] update_set,
  input  logic [2:0] update_way,

  // bits of the set that moves into H, and victim among its enabled ways
  input  logic       load,
  input  logic [5:0] load_set,
  input  logic [5:0] held_set,
  input  logic       held_valid,
  input  logic [7:0] lookup_enabled,
  output logic [2:0] victim_way
);

  logic [6:0] bits [64];
  logic [6:0] touched;
  logic [6:0] current;
  logic       touch_held;
  logic       touch_loaded;
  logic [3:0] quad;
  logic [1:0] pair;
  logic       go_high;
  logic       go_upper_pair;
  logic       go_upper_way;
  logic       quad_bit;
  logic       pair_bit;

  // path bits point away from the way
  function automatic logic [6:0] touch(logic [6:0] old, logic [2:0] way);
    logic [6:0] result;
    result = old;
    result[0] = ~way[2];
    if (way[2]) begin
      result[2] = ~way[1];
      if (way[1]) begin
        result[6] = ~way[0];
      end else begin
        result[5] = ~way[0];
      end
    end else begin
      result[1] = ~way[1];
      if (way[1]) begin
        result[4] = ~way[0];
      end else begin
        result[3] = ~way[0];
      end
    end
    return result;
  endfunction

  // the named side is taken unless it has no enabled way
  function automatic logic choose_upper(logic named_upper, logic lower_any, logic upper_any);
    return named_upper ? (upper_any | ~lower_any) : (~lower_any & upper_any);
  endfunction

  // state
  assign touched = touch(bits[update_set], update_way);

  for (genvar set = 0; set < 64; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bits[set] <= 7'd0;
      end else if (clear_all | (update_valid & (update_set == 6'(set)))) begin
        bits[set] <= clear_all ? 7'd0 : touched;
      end
    end
  end

  // the set's bits are registered as the request enters H, so that the victim is found
  // from flip-flops. an access applied while the request waits there is copied in as well.
  // the copy runs on the pipeline's clock and the bits on the state's.
  assign touch_held = update_valid & held_valid & (update_set == held_set);
  assign touch_loaded = update_valid & (update_set == load_set);

  always_ff @(posedge load_clk) begin
    if (load | touch_held) begin
      current <= (load & ~touch_loaded) ? bits[load_set] : touched;
    end
  end

  // tree walk
  assign go_high = choose_upper(current[0], |lookup_enabled[3:0], |lookup_enabled[7:4]);
  assign quad = go_high ? lookup_enabled[7:4] : lookup_enabled[3:0];
  assign quad_bit = go_high ? current[2] : current[1];
  assign go_upper_pair = choose_upper(quad_bit, |quad[1:0], |quad[3:2]);
  assign pair = go_upper_pair ? quad[3:2] : quad[1:0];
  assign pair_bit = current[3 + {go_high, go_upper_pair}];
  assign go_upper_way = choose_upper(pair_bit, pair[0], pair[1]);
  assign victim_way = {go_high, go_upper_pair, go_upper_way};

endmodule
