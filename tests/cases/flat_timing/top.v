// Top whose register feeds the slice's long path

module iotlb_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch;
  DFFHQNx1_ASAP7_75t_R source (.CLK(clk), .D(d), .QN(launch));
  iotlb_slice \g_slice[0].u_slice (.clk(clk), .request(launch), .response(q));
endmodule
