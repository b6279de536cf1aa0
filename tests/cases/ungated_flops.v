module ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [2:0] d;
  output [2:0] q;
  wire gated_clk;
  wire buffered_clk;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R clock_buffer (.A(gated_clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_R behind (.CLK(buffered_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_SL free_one (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R free_two (.CLK(clk), .D(d[2]), .QN(q[2]));
endmodule
