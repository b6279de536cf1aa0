module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first;

  // no reset on these two, so that assertion is taken on a clock edge as well as release
  always_ff @(posedge clk) begin
    first <= rst_n_in;
    rst_n_out <= first;
  end

endmodule
