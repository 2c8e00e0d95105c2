// Bad input for the scan enable figures of flat timing: a slice whose one scan flop takes scan_en directly
module tlu_slice (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire low;
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(scan_en), .SI(low), .QN(q));
  fakeregfile_128x64 u_memory0 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_memory1 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_memory2 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_memory3 (.rclk(clk), .wclk(clk));
endmodule
