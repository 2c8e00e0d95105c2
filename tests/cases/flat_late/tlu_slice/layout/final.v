// Bad input for the flat timing scripts: a slice with four register files and one flop
module tlu_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire low;
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(q));
  fakeregfile_128x64 u_memory0 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_memory1 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_memory2 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_memory3 (.rclk(clk), .wclk(clk));
endmodule
