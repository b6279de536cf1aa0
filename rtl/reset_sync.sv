module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic first;

  // no reset on these, so that assertion is taken on a clock edge as well as release.
  // copies share the first stage, so that every copy takes the input on the same edge.
  always_ff @(posedge clk) begin
    first <= rst_n_in;
    rst_n_out <= {COPIES{first}};
  end

endmodule
