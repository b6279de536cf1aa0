package llc_ref_pkg;

  import llc_pkg::*;
  import llc_fault_pkg::*;

  // register addresses
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0001;
  localparam bit [15:0] REG_STATUS = 16'h0002;
  localparam bit [15:0] REG_BIST_RESULT = 16'h0003;
  localparam bit [15:0] REG_CE_COUNT = 16'h0004;
  localparam bit [15:0] REG_UE_COUNT = 16'h0005;
  localparam bit [15:0] REG_TAG_CE_COUNT = 16'h0006;
  localparam bit [15:0] REG_TAG_UE_COUNT = 16'h0007;
  localparam bit [15:0] REG_REPLAY_COUNT = 16'h0008;
  localparam bit [15:0] REG_LOST_LOW = 16'h0009;
  localparam bit [15:0] REG_LOST_HIGH = 16'h000A;
  localparam bit [15:0] REG_MAP_SET = 16'h0010;
  localparam bit [15:0] REG_FLAG_MAP = 16'h0011;
  localparam bit [15:0] REG_ENTRY_SEL = 16'h0012;
  localparam bit [15:0] REG_ENTRY = 16'h0013;

  localparam int COUNTER_MAX = 65535;

  // the low byte of ID is the revision of the metal layers
  localparam bit [31:0] ID_VALUE = {16'h11C0, 8'(BCH_LANES), 8'h02};

  typedef struct {
    bit [255:0] data;
    bit [255:0] care;
    bit [1:0] status;
  } response_t;

  typedef struct {
    bit [31:0] data;
    bit [31:0] care;
    bit error;
  } register_reply_t;

  // generator of the (79,64) BCH code, in Error-correcting codes
  localparam bit [14:0] BCH_GENERATOR = 15'h4377;

  class llc_ref_model;

    // data side, by tile and row
    bit [255:0] data_value [4][256];
    bit [255:0] data_flip [4][256];
    bit [31:0] secded_flip [4][256];
    bit [63:0] bch_flip [4][256];
    bit [255:0] data_stuck_mask [4][256];
    bit [255:0] data_stuck_value [4][256];
    bit [31:0] secded_stuck_mask [4][256];
    bit [31:0] secded_stuck_value [4][256];
    bit [63:0] bch_stuck_mask [4][256];
    bit [63:0] bch_stuck_value [4][256];

    // tag entries, by set and way
    bit [20:0] entry_tag [64][8];
    bit entry_tag_known [64][8];
    bit entry_valid0 [64][8];
    bit entry_valid1 [64][8];
    bit entry_dirty [64][8];
    bit [1:0] entry_flag [64][8];
    bit entry_disabled [64][8];
    bit [255:0] tag_flip [64];
    bit [255:0] tag_stuck_mask [64];
    bit [255:0] tag_stuck_value [64];

    bit lost [64];
    bit [6:0] plru [64];

    // registers
    int ce_count;
    int ue_count;
    int tag_ce_count;
    int tag_ue_count;
    int replay_count;
    bit bist_done;
    bit bist_refused;
    int weak_lines;
    int disabled_lines;
    bit [5:0] map_set;
    bit [8:0] entry_sel;
    bit ue_pending;

    // while hold_uncorrectable is set, a data error counts in UE_COUNT at once but sets UE_PENDING
    // only at release_uncorrectable, so that the bench can order it against a STATUS read by edges
    bit hold_uncorrectable;
    int held_uncorrectable;

    // outcomes that the specification leaves open; a test must never reach one
    string unspecified [$];

    // code rows as masks over the data, built once from the definitions in Error-correcting codes
    bit [63:0] secded_row [8];
    bit [63:0] bch_row [15];
    bit [25:0] entry_row [6];

    // data bits of the one or two error pattern that has each BCH syndrome
    bit [63:0] bch_pattern [bit [14:0]];

    function new();
      build_code_rows();
      clear_stuck();
      core_reset();
    endfunction

    // the loop bounds are variables so that the simulator does not unroll this one-time work
    int word_bits = 64;
    int entry_data_bits = 26;
    int byte_values = 256;

    function void build_code_rows();
      bit [7:0] word_column [64];
      bit [5:0] entry_column [26];
      bit [13:0] power;
      int found;

      // Hsiao word columns: weight-three values in ascending order, then 0x1F rotated
      found = 0;
      for (int value = 0; value < byte_values; value++) begin
        if ($countones(value) == 3 && found < 56) begin
          word_column[found] = value;
          found++;
        end
      end
      for (int i = 56; i < word_bits; i++) begin
        bit [15:0] doubled;
        doubled = {8'h1F, 8'h1F} << (i - 56);
        word_column[i] = doubled[15:8];
      end

      // Hsiao entry columns: weight three, then weight five, each ascending
      found = 0;
      for (int value = 0; value < byte_values / 4; value++) begin
        if ($countones(value) == 3) begin
          entry_column[found] = value;
          found++;
        end
      end
      for (int value = 0; value < byte_values / 4; value++) begin
        if ($countones(value) == 5) begin
          entry_column[found] = value;
          found++;
        end
      end

      // BCH column of data bit i: x^(14+i) mod g(x), and the parity over it and the data bit
      power = 14'd1;
      for (int step = 0; step < 14 + word_bits; step++) begin
        if (step >= 14) begin
          for (int r = 0; r < 14; r++) begin
            bch_row[r][step - 14] = power[r];
          end
          bch_row[14][step - 14] = ~^power;
        end
        power = power[13] ? ((power << 1) ^ BCH_GENERATOR[13:0]) : (power << 1);
      end

      for (int i = 0; i < word_bits; i++) begin
        for (int r = 0; r < 8; r++) begin
          secded_row[r][i] = word_column[i][r];
        end
      end
      for (int i = 0; i < entry_data_bits; i++) begin
        for (int r = 0; r < 6; r++) begin
          entry_row[r][i] = entry_column[i][r];
        end
      end

      build_bch_patterns();
    endfunction

    // the 79 bits of a BCH word in position order: check[13:0], the data, then check[14]
    function void bch_position(int position, output bit [14:0] syndrome, output bit [63:0] data);
      data = '0;
      if (position < 14) begin
        syndrome = 15'(1) << position;
      end else if (position < 14 + word_bits) begin
        data[position - 14] = 1'b1;
        syndrome = bch_of(data);
      end else begin
        syndrome = 15'(1) << 14;
      end
    endfunction

    function void build_bch_patterns();
      int positions;
      positions = 15 + word_bits;
      for (int first = 0; first < positions; first++) begin
        bit [14:0] first_syndrome;
        bit [63:0] first_data;
        bch_position(first, first_syndrome, first_data);
        bch_pattern[first_syndrome] = first_data;
        for (int second = first + 1; second < positions; second++) begin
          bit [14:0] second_syndrome;
          bit [63:0] second_data;
          bch_position(second, second_syndrome, second_data);
          bch_pattern[first_syndrome ^ second_syndrome] = first_data ^ second_data;
        end
      end
      if (bch_pattern.num() != positions * (positions + 1) / 2 || bch_pattern.exists(15'd0)) begin
        $error("the BCH patterns of one or two errors do not have distinct non-zero syndromes");
      end
    endfunction

    function bit [7:0] secded_of(bit [63:0] word);
      bit [7:0] check;
      for (int r = 0; r < 8; r++) begin
        check[r] = ^(word & secded_row[r]);
      end
      return check;
    endfunction

    function bit [14:0] bch_of(bit [63:0] word);
      bit [14:0] check;
      for (int r = 0; r < 15; r++) begin
        check[r] = ^(word & bch_row[r]);
      end
      return check;
    endfunction

    function bit [5:0] entry_check_of(bit [25:0] entry);
      bit [5:0] check;
      for (int r = 0; r < 6; r++) begin
        check[r] = ^(entry & entry_row[r]);
      end
      return check;
    endfunction

    function void note_unspecified(string text);
      unspecified.push_back(text);
    endfunction

    // address fields
    static function bit [20:0] tag_of(bit [39:0] address);
      return address[39:19];
    endfunction

    static function int set_of(bit [39:0] address);
      return address[11:6];
    endfunction

    static function int sector_of(bit [39:0] address);
      return address[5];
    endfunction

    static function bit [39:0] address_of(bit [20:0] tag, int set, int sector);
      bit [39:0] address;
      address = '0;
      address[39:19] = tag;
      address[11:6] = set;
      address[5] = sector;
      return address;
    endfunction

    static function int tile_of(int way);
      return way >> 1;
    endfunction

    static function int row_of(int way, int set, int sector);
      return ((way & 1) << 7) | (set << 1) | sector;
    endfunction

    // planted faults

    function void clear_stuck();
      for (int tile = 0; tile < 4; tile++) begin
        for (int row = 0; row < 256; row++) begin
          data_stuck_mask[tile][row] = '0;
          data_stuck_value[tile][row] = '0;
          secded_stuck_mask[tile][row] = '0;
          secded_stuck_value[tile][row] = '0;
          bch_stuck_mask[tile][row] = '0;
          bch_stuck_value[tile][row] = '0;
        end
      end
      for (int set = 0; set < 64; set++) begin
        tag_stuck_mask[set] = '0;
        tag_stuck_value[set] = '0;
      end
    endfunction

    function void add_stuck(int kind, int tile, int row, int bit_index, bit value);
      case (kind)
        KIND_DATA: begin
          data_stuck_mask[tile][row][bit_index] = 1'b1;
          data_stuck_value[tile][row][bit_index] = value;
        end
        KIND_SECDED: begin
          secded_stuck_mask[tile][row][bit_index] = 1'b1;
          secded_stuck_value[tile][row][bit_index] = value;
        end
        KIND_BCH: begin
          bch_stuck_mask[tile][row][bit_index] = 1'b1;
          bch_stuck_value[tile][row][bit_index] = value;
        end
        default: begin
          tag_stuck_mask[row][bit_index] = 1'b1;
          tag_stuck_value[row][bit_index] = value;
        end
      endcase
    endfunction

    function void add_flip(int kind, int tile, int row, int bit_index);
      case (kind)
        KIND_DATA: data_flip[tile][row][bit_index] ^= 1'b1;
        KIND_SECDED: secded_flip[tile][row][bit_index] ^= 1'b1;
        KIND_BCH: bch_flip[tile][row][bit_index] ^= 1'b1;
        default: tag_flip[row][bit_index] ^= 1'b1;
      endcase
    endfunction

    // stored check bits as written
    function bit [31:0] secded_value(int tile, int row);
      bit [31:0] value;
      for (int j = 0; j < 4; j++) begin
        value[8*j +: 8] = secded_of(data_value[tile][row][64*j +: 64]);
      end
      return value;
    endfunction

    function bit [63:0] bch_value(int tile, int row);
      bit [63:0] value;
      value = '0;
      for (int j = 0; j < 4; j++) begin
        value[15*j +: 15] = bch_of(data_value[tile][row][64*j +: 64]);
      end
      return value;
    endfunction

    // bits that read back wrong
    function bit [255:0] data_error(int tile, int row);
      return (data_flip[tile][row] & ~data_stuck_mask[tile][row])
           | (data_stuck_mask[tile][row] & (data_stuck_value[tile][row] ^ data_value[tile][row]));
    endfunction

    function bit [31:0] secded_error(int tile, int row);
      if (secded_stuck_mask[tile][row] == '0) begin
        return secded_flip[tile][row];
      end
      return (secded_flip[tile][row] & ~secded_stuck_mask[tile][row])
           | (secded_stuck_mask[tile][row] & (secded_stuck_value[tile][row] ^ secded_value(tile, row)));
    endfunction

    function bit [63:0] bch_error(int tile, int row);
      bit [63:0] error;
      if (bch_stuck_mask[tile][row] == '0) begin
        return {4'b0, bch_flip[tile][row][59:0]};
      end
      error = (bch_flip[tile][row] & ~bch_stuck_mask[tile][row])
            | (bch_stuck_mask[tile][row] & (bch_stuck_value[tile][row] ^ bch_value(tile, row)));
      return {4'b0, error[59:0]};
    endfunction

    // errors that each code sees in word j of a row
    function int secded_errors(int tile, int row, int j);
      bit [255:0] data_bad;
      bit [31:0] check_bad;
      data_bad = data_error(tile, row);
      check_bad = secded_error(tile, row);
      return $countones(data_bad[64*j +: 64]) + $countones(check_bad[8*j +: 8]);
    endfunction

    function int bch_errors(int tile, int row, int j);
      bit [255:0] data_bad;
      bit [63:0] check_bad;
      data_bad = data_error(tile, row);
      check_bad = bch_error(tile, row);
      return $countones(data_bad[64*j +: 64]) + $countones(check_bad[15*j +: 15]);
    endfunction

    function void write_row(int tile, int row, bit [255:0] value);
      data_value[tile][row] = value;
      data_flip[tile][row] = '0;
      secded_flip[tile][row] = '0;
      bch_flip[tile][row] = '0;
    endfunction

    // sector read: SEC-DED on a clean line, and BCH over the whole sector on a weak line or after
    // a SEC-DED double error; a corrected check bit counts as a correction
    function bit [1:0] read_sector(int tile, int row, bit weak_line, output bit [255:0] data);
      bit corrected;
      bit failed;
      bit replay;
      bit [255:0] residual;
      corrected = 1'b0;
      failed = 1'b0;
      replay = 1'b0;
      residual = '0;

      if (!weak_line) begin
        for (int j = 0; j < 4; j++) begin
          int count;
          count = secded_errors(tile, row, j);
          if (count >= 3) begin
            note_unspecified($sformatf("three or more errors in word %0d of tile %0d row %0d on a clean line", j, tile, row));
          end
          if (count == 2) begin
            replay = 1'b1;
          end
          if (count == 1) begin
            corrected = 1'b1;
          end
        end
      end

      if (replay) begin
        replay_count = saturate(replay_count + 1);
        corrected = 1'b0;
      end

      if (weak_line || replay) begin
        for (int j = 0; j < 4; j++) begin
          int count;
          count = bch_errors(tile, row, j);
          // with four or more errors the codeword within two bits is taken, if there is one
          if (count >= 4) begin
            bit [255:0] data_bad;
            bit [63:0] check_bad;
            bit [14:0] syndrome;
            data_bad = data_error(tile, row);
            check_bad = bch_error(tile, row);
            syndrome = bch_of(data_bad[64*j +: 64]) ^ check_bad[15*j +: 15];
            if (syndrome == '0) begin
              residual[64*j +: 64] = data_bad[64*j +: 64];
            end else if (bch_pattern.exists(syndrome)) begin
              residual[64*j +: 64] = data_bad[64*j +: 64] ^ bch_pattern[syndrome];
              corrected = 1'b1;
            end else begin
              failed = 1'b1;
            end
          end
          if (count == 3) begin
            failed = 1'b1;
          end
          if (count == 1 || count == 2) begin
            corrected = 1'b1;
          end
        end
      end

      if (failed) begin
        data = '0;
        ue_count = saturate(ue_count + 1);
        note_uncorrectable();
        return ST_ERROR;
      end
      data = data_value[tile][row] ^ residual;
      if (corrected) begin
        ce_count = saturate(ce_count + 1);
        return ST_CORRECTED;
      end
      return ST_OK;
    endfunction

    static function int saturate(int value);
      return (value > COUNTER_MAX) ? COUNTER_MAX : value;
    endfunction

    function void note_uncorrectable();
      if (hold_uncorrectable) begin
        held_uncorrectable++;
      end else begin
        ue_pending = 1'b1;
      end
    endfunction

    function void release_uncorrectable();
      if (held_uncorrectable > 0) begin
        ue_pending = 1'b1;
      end
      held_uncorrectable = 0;
    endfunction

    function bit any_saturated();
      return ce_count == COUNTER_MAX || ue_count == COUNTER_MAX || tag_ce_count == COUNTER_MAX
          || tag_ue_count == COUNTER_MAX || replay_count == COUNTER_MAX;
    endfunction

    // tag entries

    function bit [25:0] entry_bits(int set, int way);
      return {entry_flag[set][way], entry_dirty[set][way], entry_valid1[set][way], entry_valid0[set][way], entry_tag[set][way]};
    endfunction

    function bit [31:0] entry_error(int set, int way);
      bit [31:0] stored;
      bit [31:0] flips;
      bit [31:0] stuck_mask;
      bit [31:0] stuck_value;
      bit [31:0] error;
      // the macro holds dirty as zero, because the dirty bits live in flip-flops
      stored[25:0] = entry_bits(set, way);
      stored[23] = 1'b0;
      stored[31:26] = entry_check_of(stored[25:0]);
      flips = tag_flip[set][32*way +: 32];
      stuck_mask = tag_stuck_mask[set][32*way +: 32];
      stuck_value = tag_stuck_value[set][32*way +: 32];
      error = (flips & ~stuck_mask) | (stuck_mask & (stuck_value ^ stored));
      if (!entry_tag_known[set][way] && ((stuck_mask & ~flips) != '0)) begin
        note_unspecified($sformatf("stuck bit in the entry of set %0d way %0d whose contents are unknown", set, way));
      end
      return error;
    endfunction

    function int entry_errors(int set, int way);
      return $countones(entry_error(set, way));
    endfunction

    function bit way_enabled(int set, int way);
      if (entry_disabled[set][way]) begin
        return 1'b0;
      end
      if (entry_errors(set, way) >= 2) begin
        return 1'b0;
      end
      return entry_flag[set][way] < 2;
    endfunction

    function bit [1:0] visible_flag(int set, int way);
      return way_enabled(set, way) ? entry_flag[set][way] : 2'd2;
    endfunction

    // a tag write rewrites the whole row from the corrected read
    function void write_tag_row(int set);
      tag_flip[set] = '0;
    endfunction

    // a damaged entry is emptied and disabled, and its set is lost
    function void retire_entry(int set, int way);
      entry_disabled[set][way] = 1'b1;
      entry_valid0[set][way] = 1'b0;
      entry_valid1[set][way] = 1'b0;
      entry_dirty[set][way] = 1'b0;
      entry_flag[set][way] = 2'd2;
      entry_tag_known[set][way] = 1'b0;
      lost[set] = 1'b1;
      tag_ue_count = saturate(tag_ue_count + 1);
    endfunction

    // check every entry of the set, as a lookup does; a correction or a retirement rewrites the row
    function void lookup_row(int set);
      bit corrected;
      bit retired;
      corrected = 1'b0;
      retired = 1'b0;
      for (int way = 0; way < 8; way++) begin
        if (!entry_disabled[set][way]) begin
          int count;
          count = entry_errors(set, way);
          if (count >= 3) begin
            note_unspecified($sformatf("three or more errors in the entry of set %0d way %0d", set, way));
          end
          if (count == 1) begin
            corrected = 1'b1;
          end
          if (count >= 2) begin
            retire_entry(set, way);
            retired = 1'b1;
          end
        end
      end
      if (corrected) begin
        tag_ce_count = saturate(tag_ce_count + 1);
      end
      if (corrected || retired) begin
        write_tag_row(set);
      end
    endfunction

    // pseudo-LRU

    function void plru_touch(int set, int way);
      bit [6:0] bits;
      bits = plru[set];
      bits[0] = (way < 4);
      if (way < 4) begin
        bits[1] = (way < 2);
      end else begin
        bits[2] = (way < 6);
      end
      bits[3 + way / 2] = ~way[0];
      plru[set] = bits;
    endfunction

    function bit any_enabled(int set, int first, int count);
      for (int way = first; way < first + count; way++) begin
        if (way_enabled(set, way)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int plru_victim(int set);
      bit [6:0] bits;
      int half;
      int pair;
      int way;
      bits = plru[set];
      half = bits[0];
      if (!any_enabled(set, 4 * half, 4)) begin
        half = 1 - half;
      end
      pair = 2 * half + (half ? bits[2] : bits[1]);
      if (!any_enabled(set, 2 * pair, 2)) begin
        pair = pair ^ 1;
      end
      way = 2 * pair + bits[3 + pair];
      if (!way_enabled(set, way)) begin
        way = way ^ 1;
      end
      return way;
    endfunction

    // -1 when no way of the set is enabled
    function int victim_of(int set);
      for (int way = 0; way < 8; way++) begin
        if (way_enabled(set, way) && !entry_valid0[set][way] && !entry_valid1[set][way]) begin
          return way;
        end
      end
      if (!any_enabled(set, 0, 8)) begin
        return -1;
      end
      return plru_victim(set);
    endfunction

    function int match_of(int set, bit [20:0] tag);
      for (int way = 0; way < 8; way++) begin
        if (way_enabled(set, way) && (entry_valid0[set][way] || entry_valid1[set][way])
            && entry_tag_known[set][way] && entry_tag[set][way] == tag) begin
          return way;
        end
      end
      return -1;
    endfunction

    function response_t describe(int set, int way, bit [20:0] tag);
      response_t response;
      response.status = ST_MISS;
      response.data = '0;
      response.care = '1;
      response.data[2:0] = way;
      response.data[3] = (entry_valid0[set][way] || entry_valid1[set][way]) && entry_tag[set][way] != tag;
      response.data[24:4] = entry_tag[set][way];
      response.data[25] = entry_valid0[set][way];
      response.data[26] = entry_valid1[set][way];
      response.data[27] = entry_dirty[set][way];
      response.data[29:28] = entry_flag[set][way];
      if (!entry_tag_known[set][way]) begin
        response.care[24:4] = '0;
      end
      return response;
    endfunction

    function response_t plain(bit [1:0] status);
      response_t response;
      response.status = status;
      response.data = '0;
      response.care = '1;
      return response;
    endfunction

    function response_t miss(int set, bit [20:0] tag);
      int way;
      if (lost[set]) begin
        return plain(ST_ERROR);
      end
      way = victim_of(set);
      if (way < 0) begin
        note_unspecified($sformatf("miss in set %0d, whose ways are all disabled", set));
        return plain(ST_MISS);
      end
      return describe(set, way, tag);
    endfunction

    // requests

    function response_t execute(bit [1:0] op, bit [39:0] address, bit [255:0] write_data, bit [31:0] mask);
      response_t response;
      bit [20:0] tag;
      int set;
      int sector;
      int way;
      int tile;
      int row;
      bit valid;
      bit weak_line;
      bit [255:0] data;

      tag = tag_of(address);
      set = set_of(address);
      sector = sector_of(address);

      lookup_row(set);
      way = match_of(set, tag);

      if (way < 0) begin
        if (op != OP_FILL) begin
          return miss(set, tag);
        end
        if (lost[set]) begin
          return plain(ST_ERROR);
        end
        way = victim_of(set);
        if (way < 0) begin
          return plain(ST_ERROR);
        end
        if ((entry_valid0[set][way] || entry_valid1[set][way]) && entry_dirty[set][way]) begin
          return describe(set, way, tag);
        end
        write_row(tile_of(way), row_of(way, set, sector), write_data);
        entry_tag[set][way] = tag;
        entry_tag_known[set][way] = 1'b1;
        entry_valid0[set][way] = (sector == 0);
        entry_valid1[set][way] = (sector == 1);
        entry_dirty[set][way] = 1'b0;
        write_tag_row(set);
        plru_touch(set, way);
        return plain(ST_OK);
      end

      tile = tile_of(way);
      row = row_of(way, set, sector);
      valid = sector ? entry_valid1[set][way] : entry_valid0[set][way];
      weak_line = (entry_flag[set][way] == FLAG_WEAK);

      case (op)
        OP_READ: begin
          if (!valid) begin
            if (lost[set]) begin
              return plain(ST_ERROR);
            end
            return describe(set, way, tag);
          end
          response = plain(ST_OK);
          response.status = read_sector(tile, row, weak_line, data);
          response.data = data;
          if (response.status != ST_ERROR) begin
            plru_touch(set, way);
          end
          return response;
        end

        OP_WRITE: begin
          if (!valid) begin
            if (lost[set]) begin
              return plain(ST_ERROR);
            end
            return describe(set, way, tag);
          end
          response = plain(ST_OK);
          if (mask == '1) begin
            write_row(tile, row, write_data);
          end else begin
            response.status = read_sector(tile, row, weak_line, data);
            if (response.status == ST_ERROR) begin
              return response;
            end
            for (int i = 0; i < 32; i++) begin
              if (mask[i]) begin
                data[8*i +: 8] = write_data[8*i +: 8];
              end
            end
            write_row(tile, row, data);
          end
          entry_dirty[set][way] = 1'b1;
          plru_touch(set, way);
          return response;
        end

        OP_FILL: begin
          write_row(tile, row, write_data);
          if (sector) begin
            entry_valid1[set][way] = 1'b1;
          end else begin
            entry_valid0[set][way] = 1'b1;
          end
          write_tag_row(set);
          plru_touch(set, way);
          return plain(ST_OK);
        end

        default: begin
          if (!valid) begin
            response = lost[set] ? plain(ST_ERROR) : describe(set, way, tag);
          end else begin
            response = plain(ST_OK);
            response.status = read_sector(tile, row, weak_line, data);
            response.data = data;
          end
          if (sector == 1) begin
            entry_valid0[set][way] = 1'b0;
            entry_valid1[set][way] = 1'b0;
            entry_dirty[set][way] = 1'b0;
            write_tag_row(set);
          end
          return response;
        end
      endcase
    endfunction

    // resets and BIST

    function void core_reset();
      ce_count = 0;
      ue_count = 0;
      tag_ce_count = 0;
      tag_ue_count = 0;
      replay_count = 0;
      ue_pending = 1'b0;
      hold_uncorrectable = 1'b0;
      held_uncorrectable = 0;
      bist_done = 1'b0;
      bist_refused = 1'b0;
      map_set = '0;
      entry_sel = '0;
      run_bist();
    endfunction

    function void run_bist();
      weak_lines = 0;
      disabled_lines = 0;

      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 8; way++) begin
          int worst;
          worst = 0;
          for (int sector = 0; sector < 2; sector++) begin
            int tile;
            int row;
            tile = tile_of(way);
            row = row_of(way, set, sector);
            for (int j = 0; j < 4; j++) begin
              int count;
              count = $countones(data_stuck_mask[tile][row][64*j +: 64])
                    + $countones(secded_stuck_mask[tile][row][8*j +: 8])
                    + $countones(bch_stuck_mask[tile][row][15*j +: 15]);
              if (count > worst) begin
                worst = count;
              end
            end
            write_row(tile, row, '0);
          end
          // bits [63:60] of a BCH row hold nothing and are not tested
          if (worst >= 2) begin
            entry_flag[set][way] = FLAG_DISABLED;
          end else if (worst == 1) begin
            entry_flag[set][way] = FLAG_WEAK;
          end else begin
            entry_flag[set][way] = FLAG_CLEAN;
          end
          entry_disabled[set][way] = ($countones(tag_stuck_mask[set][32*way +: 32]) >= 2);

          // a line behind a disabled entry can never be used, so it counts as disabled
          if (entry_disabled[set][way] || entry_flag[set][way] == FLAG_DISABLED) begin
            disabled_lines++;
          end else if (entry_flag[set][way] == FLAG_WEAK) begin
            weak_lines++;
          end
          entry_tag[set][way] = '0;
          entry_tag_known[set][way] = 1'b0;
          entry_valid0[set][way] = 1'b0;
          entry_valid1[set][way] = 1'b0;
          entry_dirty[set][way] = 1'b0;
        end
        tag_flip[set] = '0;
        lost[set] = 1'b0;
        plru[set] = '0;
      end

      bist_done = 1'b1;
    endfunction

    // an enabled, correctable, valid entry that is dirty
    function bit bist_blocked();
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 8; way++) begin
          if ((entry_valid0[set][way] || entry_valid1[set][way]) && entry_dirty[set][way]
              && !entry_disabled[set][way] && entry_errors(set, way) < 2 && entry_flag[set][way] < 2) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit any_lost();
      for (int set = 0; set < 64; set++) begin
        if (lost[set]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // register ring

    function register_reply_t register_read(bit [15:0] address);
      register_reply_t reply;
      reply.data = '0;
      reply.care = '1;
      reply.error = 1'b0;
      if (address[15:8] != 0) begin
        reply.error = 1'b1;
        return reply;
      end
      case (address)
        REG_ID: reply.data = ID_VALUE;
        REG_CONTROL: reply.data = '0;
        REG_STATUS: begin
          reply.data = {26'b0, ue_pending, any_saturated(), any_lost(), bist_refused, bist_done, 1'b0};
          ue_pending = 1'b0;
        end
        REG_BIST_RESULT: reply.data = {6'b0, 10'(disabled_lines), 6'b0, 10'(weak_lines)};
        REG_CE_COUNT: reply.data = ce_count;
        REG_UE_COUNT: reply.data = ue_count;
        REG_TAG_CE_COUNT: reply.data = tag_ce_count;
        REG_TAG_UE_COUNT: reply.data = tag_ue_count;
        REG_REPLAY_COUNT: reply.data = replay_count;
        REG_LOST_LOW: begin
          for (int set = 0; set < 32; set++) begin
            reply.data[set] = lost[set];
          end
        end
        REG_LOST_HIGH: begin
          for (int set = 0; set < 32; set++) begin
            reply.data[set] = lost[32 + set];
          end
        end
        REG_MAP_SET: reply.data = map_set;
        REG_FLAG_MAP: begin
          for (int way = 0; way < 8; way++) begin
            reply.data[2*way +: 2] = visible_flag(map_set, way);
          end
        end
        REG_ENTRY_SEL: reply.data = entry_sel;
        REG_ENTRY: begin
          int set;
          int way;
          int count;
          set = entry_sel[5:0];
          way = entry_sel[8:6];
          reply.data[25:0] = entry_bits(set, way);
          reply.data[26] = entry_disabled[set][way];
          if (entry_disabled[set][way]) begin
            reply.care[25:0] = '0;
            reply.care[28:27] = '0;
          end else begin
            count = entry_errors(set, way);
            reply.data[27] = (count == 1);
            reply.data[28] = (count >= 2);
            if (count >= 2) begin
              reply.care[27:0] = 28'h4000000;
            end else if (!entry_tag_known[set][way]) begin
              reply.care[20:0] = '0;
            end
          end
        end
        default: reply.error = 1'b1;
      endcase
      return reply;
    endfunction

    // register writes; BIST_START runs or refuses BIST at once
    function register_reply_t register_write(bit [15:0] address, bit [31:0] value);
      register_reply_t reply;
      reply.data = value;
      reply.care = '1;
      reply.error = 1'b0;
      if (address[15:8] != 0) begin
        reply.error = 1'b1;
        return reply;
      end
      case (address)
        REG_CONTROL: begin
          if (value[1]) begin
            for (int set = 0; set < 64; set++) begin
              lost[set] = 1'b0;
            end
          end
          if (value[0]) begin
            reply.error = !ring_bist();
          end
        end
        REG_CE_COUNT: ce_count = 0;
        REG_UE_COUNT: ue_count = 0;
        REG_TAG_CE_COUNT: tag_ce_count = 0;
        REG_TAG_UE_COUNT: tag_ue_count = 0;
        REG_REPLAY_COUNT: replay_count = 0;
        REG_LOST_LOW: begin
          for (int set = 0; set < 32; set++) begin
            if (value[set]) begin
              lost[set] = 1'b0;
            end
          end
        end
        REG_LOST_HIGH: begin
          for (int set = 0; set < 32; set++) begin
            if (value[set]) begin
              lost[32 + set] = 1'b0;
            end
          end
        end
        REG_MAP_SET: map_set = value[5:0];
        REG_ENTRY_SEL: entry_sel = value[8:0];
        default: reply.error = 1'b1;
      endcase
      return reply;
    endfunction

    // the scan ahead of a ring BIST retires damaged entries as a lookup would; returns 1 when BIST
    // is refused
    function bit bist_scan();
      bit refuse;
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 8; way++) begin
          if (!entry_disabled[set][way]) begin
            int count;
            count = entry_errors(set, way);
            if (count >= 3) begin
              note_unspecified($sformatf("three or more errors in the entry of set %0d way %0d", set, way));
            end
            if (count >= 2) begin
              retire_entry(set, way);
              tag_flip[set][32*way +: 32] = '0;
            end
          end
        end
      end
      refuse = bist_blocked() || any_lost();
      if (refuse) begin
        bist_refused = 1'b1;
        // whether the scan writes back a single error, or counts it, is not stated
        for (int set = 0; set < 64; set++) begin
          for (int way = 0; way < 8; way++) begin
            if (!entry_disabled[set][way] && entry_errors(set, way) == 1) begin
              note_unspecified($sformatf("single error in the entry of set %0d way %0d at a refused BIST", set, way));
            end
          end
        end
      end
      return refuse;
    endfunction

    function void bist_start();
      bist_refused = 1'b0;
      run_bist();
    endfunction

    // returns 1 when BIST ran
    function bit ring_bist();
      if (bist_scan()) begin
        return 1'b0;
      end
      bist_start();
      return 1'b1;
    endfunction

  endclass

endpackage
