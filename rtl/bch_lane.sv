module bch_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [63:0]          in_data,
  input  logic [14:0]          in_check,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [63:0]          out_data,
  output logic                 out_corrected,
  output logic                 out_uncorrectable,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // check bits sit at code positions 0 to 13, data bit i at position 14 + i
  localparam int POSITIONS = 78;

  // powers of alpha in GF(2^7), field polynomial x^7 + x^3 + 1
  function automatic logic [126:0][6:0] alpha_table();
    logic [6:0] value;
    value = 7'h01;
    for (int exponent = 0; exponent < 127; exponent++) begin
      alpha_table[exponent] = value;
      value = {value[5:0], 1'b0} ^ (value[6] ? 7'h09 : 7'h00);
    end
  endfunction

  localparam logic [126:0][6:0] ALPHA = alpha_table();

  // positions whose alpha^(power * position) has bit bit_index set
  function automatic logic [POSITIONS-1:0] syndrome_mask(int power, logic [2:0] bit_index);
    for (int position = 0; position < POSITIONS; position++) begin
      syndrome_mask[position] = ALPHA[(power * position) % 127][bit_index];
    end
  endfunction

  // bits b of x that feed bit bit_index of x * alpha^exponent
  function automatic logic [6:0] multiply_mask(int exponent, logic [2:0] bit_index);
    for (int b = 0; b < 7; b++) begin
      multiply_mask[b] = ALPHA[(exponent + b) % 127][bit_index];
    end
  endfunction

  function automatic logic [6:0] gf_square(logic [6:0] value);
    logic [6:0] terms;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      for (int b = 0; b < 7; b++) begin
        terms[b] = value[b] & ALPHA[2 * b][bit_index];
      end
      gf_square[bit_index] = ^terms;
    end
  endfunction

  function automatic logic [6:0] gf_multiply(logic [6:0] left, logic [6:0] right);
    logic [48:0] terms;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      for (int p = 0; p < 7; p++) begin
        for (int q = 0; q < 7; q++) begin
          terms[7 * p + q] = left[p] & right[q] & ALPHA[p + q][bit_index];
        end
      end
      gf_multiply[bit_index] = ^terms;
    end
  endfunction

  // {at least two, at least one} set bits, pairwise tree
  function automatic logic [1:0] count_roots(logic [POSITIONS-1:0] roots);
    logic [127:0] any_root;
    logic [127:0] many_roots;
    logic [63:0]  pair_any;
    logic [63:0]  pair_many;
    any_root = 128'(roots);
    many_roots = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < 64; node++) begin
        pair_any[node] = any_root[2 * node] | any_root[2 * node + 1];
        pair_many[node] = many_roots[2 * node] | many_roots[2 * node + 1] | (any_root[2 * node] & any_root[2 * node + 1]);
      end
      any_root = 128'(pair_any);
      many_roots = 128'(pair_many);
    end
    return {many_roots[0], any_root[0]};
  endfunction

  logic                 stage1_valid;
  logic [63:0]          stage1_data;
  logic [6:0]           stage1_syndrome1;
  logic [6:0]           stage1_syndrome3;
  logic                 stage1_parity;
  logic [TAG_WIDTH-1:0] stage1_tag;

  logic                 stage2_valid;
  logic [63:0]          stage2_data;
  logic [6:0]           stage2_locator0;
  logic [6:0]           stage2_locator1;
  logic [6:0]           stage2_locator2;
  logic                 stage2_parity;
  logic [TAG_WIDTH-1:0] stage2_tag;

  logic                 stage3_valid;
  logic [63:0]          stage3_data;
  logic [POSITIONS-1:0] stage3_root;
  logic                 stage3_locator0_zero;
  logic                 stage3_locator2_zero;
  logic                 stage3_parity;
  logic [TAG_WIDTH-1:0] stage3_tag;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid <= stage3_valid;
    end
  end

  // stage 1, syndromes S1 and S3 and overall parity
  logic [POSITIONS-1:0] received;
  logic [6:0]           syndrome1;
  logic [6:0]           syndrome3;
  logic                 parity;

  assign received = {in_data, in_check[13:0]};

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_syndrome
    localparam logic [POSITIONS-1:0] MASK1 = syndrome_mask(1, bit_index);
    localparam logic [POSITIONS-1:0] MASK3 = syndrome_mask(3, bit_index);
    assign syndrome1[bit_index] = ^(received & MASK1);
    assign syndrome3[bit_index] = ^(received & MASK3);
  end

  assign parity = ^{in_check, in_data};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_data <= in_data;
      stage1_syndrome1 <= syndrome1;
      stage1_syndrome3 <= syndrome3;
      stage1_parity <= parity;
      stage1_tag <= in_tag;
    end
  end

  // stage 2, locator scaled by S1 to avoid a division
  logic [6:0] syndrome1_square;
  logic [6:0] syndrome1_cube;

  assign syndrome1_square = gf_square(stage1_syndrome1);
  assign syndrome1_cube = gf_multiply(syndrome1_square, stage1_syndrome1);

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_data <= stage1_data;
      stage2_locator0 <= stage1_syndrome1;
      stage2_locator1 <= syndrome1_square;
      stage2_locator2 <= stage1_syndrome3 ^ syndrome1_cube;
      stage2_parity <= stage1_parity;
      stage2_tag <= stage1_tag;
    end
  end

  // stage 3, chien search at alpha^-j
  logic [POSITIONS-1:0] root;
  logic                 locator0_zero;

  assign locator0_zero = ~|stage2_locator0;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_chien
    logic [6:0] value;
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_bit
      localparam logic [6:0] MASK1 = multiply_mask(127 - position, bit_index);
      localparam logic [6:0] MASK2 = multiply_mask(254 - 2 * position, bit_index);
      assign value[bit_index] = ^{stage2_locator2 & MASK2, stage2_locator1 & MASK1, stage2_locator0[bit_index]};
    end
    assign root[position] = ~|value & ~locator0_zero;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_data <= stage2_data;
      stage3_root <= root;
      stage3_locator0_zero <= locator0_zero;
      stage3_locator2_zero <= ~|stage2_locator2;
      stage3_parity <= stage2_parity;
      stage3_tag <= stage2_tag;
    end
  end

  // stage 4, root count and correction
  logic        root_any;
  logic        root_many;
  logic        syndrome_zero;
  logic        located;
  logic        corrected;
  logic [63:0] flip;

  assign {root_many, root_any} = count_roots(stage3_root);

  // with S1 = 0 the locator reduces to S3 x^2, so S3 is zero exactly when locator2 is
  assign syndrome_zero = stage3_locator0_zero & stage3_locator2_zero;

  // one error plus possibly the parity bit, or two errors with even parity
  assign located = stage3_locator2_zero ? root_any : (root_many & ~stage3_parity);

  assign corrected = syndrome_zero ? stage3_parity : located;
  assign flip = stage3_root[POSITIONS-1:14] & {64{corrected}};

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      out_data <= stage3_data ^ flip;
      out_corrected <= corrected;
      out_uncorrectable <= ~syndrome_zero & ~corrected;
      out_tag <= stage3_tag;
    end
  end

endmodule
