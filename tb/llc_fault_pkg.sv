package llc_fault_pkg;

  // macro kinds
  localparam int KIND_DATA = 0;
  localparam int KIND_SECDED = 1;
  localparam int KIND_BCH = 2;
  localparam int KIND_TAG = 3;

  // faults are kept in parallel queues of int rather than queues of structs,
  // because Icarus cannot hold a struct in a queue.
  int stuck_kind[$];
  int stuck_tile[$];
  int stuck_row[$];
  int stuck_bit[$];
  bit stuck_value[$];

  int flip_kind[$];
  int flip_tile[$];
  int flip_row[$];
  int flip_bit[$];

  function automatic void clear_faults();
    stuck_kind.delete();
    stuck_tile.delete();
    stuck_row.delete();
    stuck_bit.delete();
    stuck_value.delete();
    flip_kind.delete();
    flip_tile.delete();
    flip_row.delete();
    flip_bit.delete();
  endfunction

  function automatic void clear_stuck();
    stuck_kind.delete();
    stuck_tile.delete();
    stuck_row.delete();
    stuck_bit.delete();
    stuck_value.delete();
  endfunction

  // a stuck bit reads as value from now on, whatever is written
  function automatic void add_stuck(int kind, int tile, int row, int bit_index, bit value);
    stuck_kind.push_back(kind);
    stuck_tile.push_back(tile);
    stuck_row.push_back(row);
    stuck_bit.push_back(bit_index);
    stuck_value.push_back(value);
  endfunction

  // a flip inverts the stored bit once, before the next access of that macro
  function automatic void add_flip(int kind, int tile, int row, int bit_index);
    flip_kind.push_back(kind);
    flip_tile.push_back(tile);
    flip_row.push_back(row);
    flip_bit.push_back(bit_index);
  endfunction

  // tile index of a macro model from its instance path ("tile" followed by a digit)
  function automatic int tile_of_path(string path);
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "tile") begin
        for (int j = i + 4; j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9") begin
            return path[j] - "0";
          end
        end
      end
    end
    return 0;
  endfunction

  // bits of one row that are stuck, and the values they read as
  function automatic logic [255:0] stuck_mask(int kind, int tile, int row);
    logic [255:0] mask;
    mask = '0;
    for (int i = 0; i < stuck_kind.size(); i++) begin
      if (stuck_kind[i] == kind && stuck_tile[i] == tile && stuck_row[i] == row) begin
        mask[stuck_bit[i]] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [255:0] stuck_pattern(int kind, int tile, int row);
    logic [255:0] pattern;
    pattern = '0;
    for (int i = 0; i < stuck_kind.size(); i++) begin
      if (stuck_kind[i] == kind && stuck_tile[i] == tile && stuck_row[i] == row) begin
        pattern[stuck_bit[i]] = stuck_value[i];
      end
    end
    return pattern;
  endfunction

  // first pending flip of one macro, or -1
  function automatic int find_flip(int kind, int tile);
    for (int i = 0; i < flip_kind.size(); i++) begin
      if (flip_kind[i] == kind && flip_tile[i] == tile) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void remove_flip(int index);
    flip_kind.delete(index);
    flip_tile.delete(index);
    flip_row.delete(index);
    flip_bit.delete(index);
  endfunction

endpackage
