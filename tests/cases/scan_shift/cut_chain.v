// Two chains, the second cut between its flops

module tiny_scan (clk, rst_n, scan_en, scan_mode, scan_in, scan_out, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  output q;
  wire n0, n1, n2, n3, n4, gclk;
  SDFHx1_ASAP7_75t_R f0 (.QN(n0), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_L f1 (.QN(n1), .D(n0), .SE(scan_en), .SI(n0), .CLK(clk));
  SDFHx1_ASAP7_75t_R f2 (.QN(scan_out[0]), .D(n1), .SE(scan_en), .SI(n1), .CLK(clk));
  ICGx1_ASAP7_75t_R g0 (.GCLK(gclk), .ENA(1'b0), .SE(scan_en), .CLK(clk));
  SDFHx1_ASAP7_75t_R f3 (.QN(n2), .D(d), .SE(scan_en), .SI(scan_in[1]), .CLK(gclk));
  INVx1_ASAP7_75t_R i0 (.Y(n3), .A(n2));
  SDFHx1_ASAP7_75t_R f4 (.QN(n4), .D(n3), .SE(scan_en), .SI(d), .CLK(gclk));
  BUFx2_ASAP7_75t_R b0 (.Y(scan_out[1]), .A(n4));
  assign q = n4;
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
