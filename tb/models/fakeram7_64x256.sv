module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import llc_fault_pkg::*;

  localparam int WIDTH = 256;
  localparam int DEPTH = 64;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [255:0]     mask;
  logic [255:0]     pattern;
  int               tile;
  int               index;

  initial begin
    tile = tile_of_path($sformatf("%m"));
  end

  always @(posedge clk) begin
    // planted flips land on the stored bits before the access
    if (ce_in === 1'b1) begin
      index = find_flip(KIND_TAG, tile);
      while (index >= 0) begin
        if (flip_row[index] >= 0 && flip_row[index] < DEPTH && flip_bit[index] >= 0 && flip_bit[index] < WIDTH) begin
          memory[flip_row[index]][flip_bit[index]] = ~memory[flip_row[index]][flip_bit[index]];
        end
        remove_flip(index);
        index = find_flip(KIND_TAG, tile);
      end
    end

    // plain overwrite, and a read that stuck bits override
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] = wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      mask = stuck_mask(KIND_TAG, tile, int'(addr_in));
      pattern = stuck_pattern(KIND_TAG, tile, int'(addr_in));
      rd_out <= (memory[addr_in] & ~mask[WIDTH-1:0]) | (pattern[WIDTH-1:0] & mask[WIDTH-1:0]);
    end else if (ce_in !== 1'b0) begin
      // unknown control or address spoils whatever it may have touched
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int row = 0; row < DEPTH; row++) begin
            memory[row] = 'x;
          end
        end else begin
          memory[addr_in] = 'x;
        end
      end
    end
  end

endmodule
