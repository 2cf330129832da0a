// Clock tree with one deep and heavily loaded branch

module iotlb_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire branch, deep, near, far;
  BUFx2_ASAP7_75t_R trunk (.A(clk), .Y(branch));
  BUFx2_ASAP7_75t_R leaf (.A(branch), .Y(deep));
  DFFHQNx1_ASAP7_75t_R early (.CLK(clk), .D(d), .QN(near));
  DFFHQNx1_ASAP7_75t_R late (.CLK(deep), .D(near), .QN(far));
  INVx1_ASAP7_75t_R out (.A(far), .Y(q));
endmodule
