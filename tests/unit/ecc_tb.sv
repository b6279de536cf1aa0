module ecc_tb;

  localparam int TAG_WIDTH = 32;
  localparam int LATENCY = llc_pkg::BCH_LANE_LATENCY;

  int passed = 0;
  int failed = 0;

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // hsiao columns by rule: weight-3 values in ascending order, then rotations of 0x1f
  function automatic logic [7:0] secded_column(int index);
    int count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (count == index) begin
          return 8'(value);
        end
        count++;
      end
    end
    return 8'((32'h1f << (index - 56)) | (32'h1f >> (64 - index)));
  endfunction

  // tag columns: weight-3 values, then weight-5 values, both ascending
  function automatic logic [5:0] tag_column(int index);
    int count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 64; value++) begin
        if ($countones(value) == weight) begin
          if (count == index) begin
            return 6'(value);
          end
          count++;
        end
      end
    end
    return 6'h0;
  endfunction

  logic [7:0] secded_columns [64];
  logic [5:0] tag_columns [26];

  function automatic logic [7:0] model_secded_check(logic [63:0] data);
    logic [7:0] check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check ^= secded_columns[i];
      end
    end
    return check;
  endfunction

  function automatic logic [5:0] model_tag_check(logic [25:0] data);
    logic [5:0] check = '0;
    for (int i = 0; i < 26; i++) begin
      if (data[i]) begin
        check ^= tag_columns[i];
      end
    end
    return check;
  endfunction

  // generic sec-ded decode by column search, returns {double, single} and corrects data
  function automatic logic [1:0] model_secded_decode(inout logic [63:0] data, input logic [7:0] check);
    logic [7:0] syndrome = model_secded_check(data) ^ check;
    if (syndrome == 0) begin
      return 2'b00;
    end
    for (int i = 0; i < 64; i++) begin
      if (syndrome == secded_columns[i]) begin
        data[i] = ~data[i];
        return 2'b01;
      end
    end
    if ($countones(syndrome) == 1) begin
      return 2'b01;
    end
    return 2'b10;
  endfunction

  function automatic logic [1:0] model_tag_decode(inout logic [25:0] data, input logic [5:0] check);
    logic [5:0] syndrome = model_tag_check(data) ^ check;
    if (syndrome == 0) begin
      return 2'b00;
    end
    for (int i = 0; i < 26; i++) begin
      if (syndrome == tag_columns[i]) begin
        data[i] = ~data[i];
        return 2'b01;
      end
    end
    if ($countones(syndrome) == 1) begin
      return 2'b01;
    end
    return 2'b10;
  endfunction

  // GF(2^7) from x^7 + x^3 + 1
  logic [6:0] gf_exp [127];
  int gf_log [128];
  logic [14:0] bch_generator;

  function automatic logic [6:0] gf_mul(logic [6:0] a, logic [6:0] b);
    if (a == 0 || b == 0) begin
      return 7'h0;
    end
    return gf_exp[(gf_log[a] + gf_log[b]) % 127];
  endfunction

  // minimal polynomial of alpha^k as the product of (x + beta) over its conjugates
  function automatic logic [7:0] minimal_polynomial(int k);
    logic [6:0] coefficient [8];
    logic [6:0] next [8];
    logic [7:0] result = '0;
    int degree = 0;
    int exponent = k % 127;
    for (int i = 0; i < 8; i++) begin
      coefficient[i] = 7'h0;
    end
    coefficient[0] = 7'h1;
    do begin
      for (int i = 0; i < 8; i++) begin
        next[i] = gf_mul(coefficient[i], gf_exp[exponent]);
        if (i > 0) begin
          next[i] ^= coefficient[i - 1];
        end
      end
      coefficient = next;
      degree++;
      exponent = (2 * exponent) % 127;
    end while (exponent != k % 127);
    for (int i = 0; i <= degree; i++) begin
      if (coefficient[i] > 1) begin
        $display("FAIL minimal polynomial coefficient outside GF(2)");
        failed++;
      end
      result[i] = coefficient[i][0];
    end
    return result;
  endfunction

  function automatic logic [14:0] carryless_multiply(logic [7:0] a, logic [7:0] b);
    logic [14:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= 15'(a) << i;
      end
    end
    return product;
  endfunction

  // systematic encode by polynomial division of d(x) x^14 by g(x)
  function automatic logic [14:0] model_bch_check(logic [63:0] data);
    logic [77:0] dividend = {data, 14'h0};
    for (int degree = 77; degree >= 14; degree--) begin
      if (dividend[degree]) begin
        dividend ^= 78'(bch_generator) << (degree - 14);
      end
    end
    return {^{data, dividend[13:0]}, dividend[13:0]};
  endfunction

  // bounded-distance decoder: syndrome table of every pattern of weight two or less
  logic [78:0] bch_table [logic [14:0]];

  function automatic logic [14:0] bch_syndrome(logic [78:0] word);
    return model_bch_check(word[63:0]) ^ word[78:64];
  endfunction

  task automatic build_bch_table();
    logic [78:0] pattern;
    logic [14:0] syndrome;
    int collisions = 0;
    for (int a = 0; a < 79; a++) begin
      for (int b = a; b < 79; b++) begin
        pattern = '0;
        pattern[a] = 1'b1;
        pattern[b] = 1'b1;
        syndrome = bch_syndrome(pattern);
        if (syndrome == 0 || bch_table.exists(syndrome)) begin
          collisions++;
        end
        bch_table[syndrome] = pattern;
      end
    end
    expect_true(collisions == 0 && bch_table.num() == 79 + 79 * 78 / 2, "bch syndrome table unique");
  endtask

  // returns {uncorrectable, corrected} and corrects the word
  function automatic logic [1:0] model_bch_decode(inout logic [78:0] word);
    logic [14:0] syndrome = bch_syndrome(word);
    if (syndrome == 0) begin
      return 2'b00;
    end
    if (bch_table.exists(syndrome)) begin
      word ^= bch_table[syndrome];
      return 2'b01;
    end
    return 2'b10;
  endfunction

  task automatic build_models();
    logic [6:0] value = 7'h1;
    logic [7:0] m1;
    logic [7:0] m3;
    for (int i = 0; i < 64; i++) begin
      secded_columns[i] = secded_column(i);
    end
    for (int i = 0; i < 26; i++) begin
      tag_columns[i] = tag_column(i);
    end
    for (int i = 0; i < 127; i++) begin
      gf_exp[i] = value;
      gf_log[value] = i;
      value = {value[5:0], 1'b0} ^ (value[6] ? 7'h09 : 7'h00);
    end
    expect_true(value == 7'h1, "alpha has order 127");
    m1 = minimal_polynomial(1);
    m3 = minimal_polynomial(3);
    bch_generator = carryless_multiply(m1, m3);
    $display("bch m1 %h m3 %h generator %h", m1, m3, bch_generator);
    expect_true(bch_generator == 15'h4377, "generator polynomial 0x4377");
    build_bch_table();
  endtask

  // combinational units
  logic [63:0] secded_data;
  logic [7:0]  secded_encoded;
  logic [7:0]  secded_check;
  logic [63:0] secded_corrected;
  logic        secded_single;
  logic        secded_double;

  secded_enc u_secded_enc (
    .data  (secded_data),
    .check (secded_encoded)
  );

  secded_dec u_secded_dec (
    .data         (secded_data),
    .check        (secded_check),
    .corrected    (secded_corrected),
    .single_error (secded_single),
    .double_error (secded_double)
  );

  logic [25:0] tag_encode_data;
  logic [5:0]  tag_encode_check;
  logic [31:0] tag_entry;
  logic [25:0] tag_decode_data;
  logic        tag_single;
  logic        tag_double;

  tag_ecc u_tag_ecc (
    .encode_data   (tag_encode_data),
    .encode_check  (tag_encode_check),
    .decode_entry  (tag_entry),
    .decode_data   (tag_decode_data),
    .decode_single (tag_single),
    .decode_double (tag_double)
  );

  logic [63:0] bch_data;
  logic [14:0] bch_encoded;

  bch_enc u_bch_enc (
    .data  (bch_data),
    .check (bch_encoded)
  );

  // sec-ded word code: flips index 0..63 data, 64..71 check
  int secded_outcome [16][3];

  task automatic secded_case(logic [63:0] data, int flips [$], string what);
    int weight;
    int outcome;
    logic [71:0] word;
    logic [63:0] model_data;
    logic [1:0] model_flags;
    secded_data = data;
    #1;
    expect_true(secded_encoded == model_secded_check(data), {what, " secded_enc check"});
    word = {secded_encoded, data};
    foreach (flips[i]) begin
      word[flips[i]] = ~word[flips[i]];
    end
    secded_data = word[63:0];
    secded_check = word[71:64];
    #1;
    model_data = word[63:0];
    model_flags = model_secded_decode(model_data, word[71:64]);
    weight = flips.size();
    outcome = int'(model_flags);
    secded_outcome[weight][outcome] += 1;
    case (flips.size())
      0: expect_true(!secded_single && !secded_double && secded_corrected == data, {what, " secded clean"});
      1: expect_true(secded_single && !secded_double && secded_corrected == data, {what, " secded single"});
      2: expect_true(!secded_single && secded_double, {what, " secded double"});
      default: ;
    endcase
    expect_true({secded_double, secded_single} == model_flags, {what, " secded flags against model"});
    if (model_flags != 2'b10) begin
      expect_true(secded_corrected == model_data, {what, " secded data against model"});
    end
  endtask

  task automatic run_secded();
    int flips [$];
    for (int i = 0; i < 64; i++) begin
      flips = {};
      secded_case(64'h1 << i, flips, "walking one");
    end
    for (int n = 0; n < 2000; n++) begin
      flips = {};
      secded_case(random64(), flips, "random clean");
    end
    for (int a = 0; a < 72; a++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        flips = {a};
        secded_case(random64(), flips, $sformatf("single %0d", a));
      end
    end
    for (int a = 0; a < 72; a++) begin
      for (int b = a + 1; b < 72; b++) begin
        flips = {a, b};
        secded_case(random64(), flips, $sformatf("double %0d %0d", a, b));
      end
    end
    for (int n = 0; n < 20000; n++) begin
      int weight = 3 + $urandom_range(0, 5);
      flips = {};
      while (flips.size() < weight) begin
        int position = $urandom_range(0, 71);
        bit fresh = 1'b1;
        foreach (flips[i]) begin
          if (flips[i] == position) begin
            fresh = 1'b0;
          end
        end
        if (fresh) begin
          flips.push_back(position);
        end
      end
      secded_case(random64(), flips, $sformatf("random weight %0d", weight));
    end
  endtask

  // tag entry code: flips index 0..25 data, 26..31 check
  task automatic tag_case(logic [25:0] data, int flips [$], string what);
    logic [31:0] entry;
    logic [25:0] model_data;
    logic [1:0] model_flags;
    tag_encode_data = data;
    #1;
    expect_true(tag_encode_check == model_tag_check(data), {what, " tag encode"});
    entry = {tag_encode_check, data};
    foreach (flips[i]) begin
      entry[flips[i]] = ~entry[flips[i]];
    end
    tag_entry = entry;
    tag_encode_data = 26'($urandom());
    #1;
    model_data = entry[25:0];
    model_flags = model_tag_decode(model_data, entry[31:26]);
    case (flips.size())
      0: expect_true(!tag_single && !tag_double && tag_decode_data == data, {what, " tag clean"});
      1: expect_true(tag_single && !tag_double && tag_decode_data == data, {what, " tag single"});
      2: expect_true(!tag_single && tag_double, {what, " tag double"});
      default: ;
    endcase
    expect_true({tag_double, tag_single} == model_flags, {what, " tag flags against model"});
    if (model_flags != 2'b10) begin
      expect_true(tag_decode_data == model_data, {what, " tag data against model"});
    end
  endtask

  task automatic run_tag();
    int flips [$];
    for (int i = 0; i < 26; i++) begin
      flips = {};
      tag_case(26'h1 << i, flips, "walking one");
    end
    for (int n = 0; n < 2000; n++) begin
      flips = {};
      tag_case(26'($urandom()), flips, "random clean");
    end
    for (int a = 0; a < 32; a++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        flips = {a};
        tag_case(26'($urandom()), flips, $sformatf("single %0d", a));
      end
    end
    for (int a = 0; a < 32; a++) begin
      for (int b = a + 1; b < 32; b++) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          flips = {a, b};
          tag_case(26'($urandom()), flips, $sformatf("double %0d %0d", a, b));
        end
      end
    end
    for (int a = 0; a < 32; a++) begin
      for (int b = a + 1; b < 32; b++) begin
        for (int c = b + 1; c < 32; c++) begin
          flips = {a, b, c};
          tag_case(26'($urandom()), flips, $sformatf("triple %0d %0d %0d", a, b, c));
        end
      end
    end
  endtask

  task automatic run_bch_enc();
    for (int n = 0; n < 20064; n++) begin
      bch_data = n < 64 ? 64'h1 << n : random64();
      #1;
      expect_true(bch_encoded == model_bch_check(bch_data), $sformatf("bch_enc data %h", bch_data));
    end
  endtask

  // bch lane
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 lane_in_valid = 1'b0;
  logic [63:0]          lane_in_data = '0;
  logic [14:0]          lane_in_check = '0;
  logic [TAG_WIDTH-1:0] lane_in_tag = '0;
  logic                 lane_out_valid;
  logic [63:0]          lane_out_data;
  logic                 lane_out_corrected;
  logic                 lane_out_uncorrectable;
  logic [TAG_WIDTH-1:0] lane_out_tag;

  always #5 clk = ~clk;

  bch_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_bch_lane (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (lane_in_valid),
    .in_data           (lane_in_data),
    .in_check          (lane_in_check),
    .in_tag            (lane_in_tag),
    .out_valid         (lane_out_valid),
    .out_data          (lane_out_data),
    .out_corrected     (lane_out_corrected),
    .out_uncorrectable (lane_out_uncorrectable),
    .out_tag           (lane_out_tag)
  );

  typedef struct {
    longint     cycle;
    logic [63:0] data;
    logic       corrected;
    logic       uncorrectable;
    logic [TAG_WIDTH-1:0] tag;
    string      what;
  } lane_expect_t;

  lane_expect_t lane_queue [$];
  longint cycle = 0;
  int lane_words = 0;
  int lane_outcome [16][3];
  logic [63:0] held_data;
  logic [TAG_WIDTH-1:0] held_tag;
  logic held_corrected;
  logic held_uncorrectable;

  // cycles count rising edges, outputs are checked and inputs change at falling edges
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (lane_out_valid) begin
      if (lane_queue.size() == 0) begin
        expect_true(1'b0, $sformatf("bch_lane out_valid with nothing in flight at cycle %0d", cycle));
      end else begin
        lane_expect_t expected;
        string where;
        expected = lane_queue.pop_front();
        where = $sformatf("bch_lane %s tag %0d", expected.what, expected.tag);
        expect_true(cycle - expected.cycle == longint'(LATENCY), $sformatf("%s latency %0d", where, cycle - expected.cycle));
        expect_true(lane_out_tag == expected.tag, {where, " tag"});
        expect_true(lane_out_corrected == expected.corrected, $sformatf("%s corrected %b", where, lane_out_corrected));
        expect_true(lane_out_uncorrectable == expected.uncorrectable, $sformatf("%s uncorrectable %b", where, lane_out_uncorrectable));
        expect_true(lane_out_data == expected.data, $sformatf("%s data %h expected %h", where, lane_out_data, expected.data));
      end
    end else if (rst_n && cycle > 1) begin
      // outputs hold while no word leaves
      expect_true(lane_out_data === held_data && lane_out_tag === held_tag && lane_out_corrected === held_corrected && lane_out_uncorrectable === held_uncorrectable, "bch_lane outputs hold without out_valid");
    end
    held_data = lane_out_data;
    held_tag = lane_out_tag;
    held_corrected = lane_out_corrected;
    held_uncorrectable = lane_out_uncorrectable;
  end

  // one word in the cycle that follows the next falling edge, with random gaps
  task automatic lane_send(logic [63:0] data, int flips [$], string what, bit gaps = 1'b1, bit leave_reset = 1'b0);
    int weight;
    int outcome;
    logic [78:0] word;
    logic [78:0] model_word;
    logic [1:0] model_flags;
    lane_expect_t expected;
    while (gaps && $urandom_range(0, 7) == 0) begin
      @(negedge clk);
      lane_in_valid = 1'b0;
      lane_in_data = random64();
      lane_in_check = 15'($urandom());
      lane_in_tag = TAG_WIDTH'($urandom());
    end
    word = {model_bch_check(data), data};
    foreach (flips[i]) begin
      word[flips[i]] = ~word[flips[i]];
    end
    model_word = word;
    model_flags = model_bch_decode(model_word);
    expected.data = flips.size() <= 2 ? data : word[63:0];
    expected.corrected = flips.size() inside {1, 2};
    expected.uncorrectable = flips.size() == 3;
    if (flips.size() <= 3) begin
      expect_true({expected.uncorrectable, expected.corrected} == model_flags, {what, " model agrees with injection"});
    end else begin
      expected.data = model_flags[1] ? word[63:0] : model_word[63:0];
      expected.corrected = model_flags[0];
      expected.uncorrectable = model_flags[1];
    end
    @(negedge clk);
    expected.cycle = cycle;
    expected.tag = TAG_WIDTH'(lane_words);
    expected.what = what;
    lane_queue.push_back(expected);
    if (leave_reset) begin
      rst_n = 1'b1;
    end
    lane_in_valid = 1'b1;
    lane_in_data = word[63:0];
    lane_in_check = word[78:64];
    lane_in_tag = expected.tag;
    lane_words++;
    weight = flips.size();
    outcome = int'(model_flags);
    lane_outcome[weight][outcome] += 1;
  endtask

  task automatic lane_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      lane_in_valid = 1'b0;
    end
  endtask

  task automatic lane_random_weight(int weight, string what, bit gaps = 1'b1, bit leave_reset = 1'b0);
    int flips [$];
    while (flips.size() < weight) begin
      int position = $urandom_range(0, 78);
      if (!(position inside {flips})) begin
        flips.push_back(position);
      end
    end
    lane_send(random64(), flips, what, gaps, leave_reset);
  endtask

  task automatic run_bch_lane();
    int flips [$];
    lane_idle(3);
    rst_n = 1'b1;
    for (int n = 0; n < 64; n++) begin
      flips = {};
      lane_send(64'h1 << n, flips, "walking one");
    end
    flips = {};
    lane_send(64'h0, flips, "zero word");
    lane_send('1, flips, "ones word");
    for (int n = 0; n < 2000; n++) begin
      flips = {};
      lane_send(random64(), flips, "random clean");
    end
    for (int a = 0; a < 79; a++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        flips = {a};
        lane_send(random64(), flips, $sformatf("single %0d", a));
      end
    end
    for (int a = 0; a < 79; a++) begin
      for (int b = a + 1; b < 79; b++) begin
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          flips = {a, b};
          lane_send(random64(), flips, $sformatf("double %0d %0d", a, b));
        end
      end
    end
    for (int a = 0; a < 79; a++) begin
      for (int b = a + 1; b < 79; b++) begin
        for (int c = b + 1; c < 79; c++) begin
          flips = {a, b, c};
          lane_send(random64(), flips, $sformatf("triple %0d %0d %0d", a, b, c));
        end
      end
    end
    for (int weight = 4; weight <= 8; weight++) begin
      for (int n = 0; n < 4000; n++) begin
        lane_random_weight(weight, $sformatf("random weight %0d", weight));
      end
    end

    // reset with three words in flight drops them
    lane_idle(LATENCY + 1);
    for (int n = 0; n < 3; n++) begin
      lane_random_weight(n, "before reset", 1'b0);
    end
    @(negedge clk);
    rst_n = 1'b0;
    lane_in_valid = 1'b1;
    lane_queue.delete();
    lane_idle(3);
    lane_random_weight(2, "first cycle after reset", 1'b0, 1'b1);
    lane_random_weight(3, "second cycle after reset", 1'b0);
    lane_idle(LATENCY + 2);
    expect_true(lane_queue.size() == 0, "bch_lane drained");
  endtask

  task automatic report_section(string name, int passed_before, int failed_before);
    $display("%s: %0d passed, %0d failed", name, passed - passed_before, failed - failed_before);
  endtask

  initial begin
    int passed_before;
    int failed_before;
    build_models();
    passed_before = passed;
    failed_before = failed;
    run_secded();
    report_section("secded_enc and secded_dec", passed_before, failed_before);
    passed_before = passed;
    failed_before = failed;
    run_tag();
    report_section("tag_ecc", passed_before, failed_before);
    passed_before = passed;
    failed_before = failed;
    run_bch_enc();
    report_section("bch_enc", passed_before, failed_before);
    passed_before = passed;
    failed_before = failed;
    run_bch_lane();
    report_section("bch_lane", passed_before, failed_before);
    for (int weight = 0; weight <= 8; weight++) begin
      $display("errors %0d: secded clean %0d single %0d double %0d, bch clean %0d corrected %0d uncorrectable %0d", weight, secded_outcome[weight][0], secded_outcome[weight][1], secded_outcome[weight][2], lane_outcome[weight][0], lane_outcome[weight][1], lane_outcome[weight][2]);
    end
    $display("ecc_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ecc_tb failed");
    end
    $finish;
  end

endmodule
