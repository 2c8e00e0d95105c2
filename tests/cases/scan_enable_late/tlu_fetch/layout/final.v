// Bad input for the scan enable figures of flat timing: a fetch partition whose one scan flop takes scan_en directly
module tlu_fetch (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire low;
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(scan_en), .SI(low), .QN(q));
  fakeregfile_64x64 u_header0 (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_header1 (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_header2 (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_header3 (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_header4 (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_header5 (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_header6 (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_header7 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload0 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload1 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload2 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload3 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload4 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload5 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload6 (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 u_payload7 (.rclk(clk), .wclk(clk));
endmodule
