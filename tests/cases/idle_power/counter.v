// Johnson counter that never stops

module busy_counter (clk, rst_n, q);
  input clk;
  input rst_n;
  output q;
  wire d0, d1, d2, d3, qn0, qn1, qn2, qn3, s0, s1, s2;
  AND2x2_ASAP7_75t_R a0 (.A(rst_n), .B(qn3), .Y(d0));
  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(d0), .QN(qn0));
  INVx1_ASAP7_75t_R i0 (.A(qn0), .Y(s0));
  AND2x2_ASAP7_75t_R a1 (.A(rst_n), .B(s0), .Y(d1));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(d1), .QN(qn1));
  INVx1_ASAP7_75t_R i1 (.A(qn1), .Y(s1));
  AND2x2_ASAP7_75t_R a2 (.A(rst_n), .B(s1), .Y(d2));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(clk), .D(d2), .QN(qn2));
  INVx1_ASAP7_75t_R i2 (.A(qn2), .Y(s2));
  AND2x2_ASAP7_75t_R a3 (.A(rst_n), .B(s2), .Y(d3));
  DFFHQNx1_ASAP7_75t_R f3 (.CLK(clk), .D(d3), .QN(qn3));
  INVx1_ASAP7_75t_R i3 (.A(qn3), .Y(q));
endmodule
