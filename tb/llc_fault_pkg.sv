package llc_fault_pkg;

  // macro kinds
  localparam int KIND_DATA = 0;
  localparam int KIND_SECDED = 1;
  localparam int KIND_BCH = 2;
  localparam int KIND_TAG = 3;

  typedef struct {
    int kind;
    int tile;
    int row;
    int bit_index;
    bit value;
  } stuck_t;

  typedef struct {
    int kind;
    int tile;
    int row;
    int bit_index;
  } flip_t;

  stuck_t stuck_list[$];
  flip_t flip_list[$];

  function automatic void clear_faults();
    stuck_list.delete();
    flip_list.delete();
  endfunction

  // a stuck bit reads as value from now on, whatever is written
  function automatic void add_stuck(int kind, int tile, int row, int bit_index, bit value);
    stuck_t fault;
    fault.kind = kind;
    fault.tile = tile;
    fault.row = row;
    fault.bit_index = bit_index;
    fault.value = value;
    stuck_list.push_back(fault);
  endfunction

  // a flip inverts the stored bit once, before the next access of that macro
  function automatic void add_flip(int kind, int tile, int row, int bit_index);
    flip_t fault;
    fault.kind = kind;
    fault.tile = tile;
    fault.row = row;
    fault.bit_index = bit_index;
    flip_list.push_back(fault);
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

endpackage
