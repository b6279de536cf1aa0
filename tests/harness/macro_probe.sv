module macro_probe #(
  parameter int KIND = 0
) (
  input logic clk,
  input logic ce_in
);

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      macro_probe_pkg::record(KIND, $sformatf("%m"), ce_in !== 1'b1);
    end
  end

endmodule
