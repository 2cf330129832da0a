// Slice with a long path from its input pin

module iotlb_slice (clk, request, response);
  input clk;
  input request;
  output response;
  wire [6:0] stage;
  INVx1_ASAP7_75t_R i0 (.A(request), .Y(stage[0]));
  INVx1_ASAP7_75t_R i1 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_R i2 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R i3 (.A(stage[2]), .Y(stage[3]));
  INVx1_ASAP7_75t_R i4 (.A(stage[3]), .Y(stage[4]));
  INVx1_ASAP7_75t_R i5 (.A(stage[4]), .Y(stage[5]));
  XOR2xp5_ASAP7_75t_R x0 (.A(stage[5]), .B(stage[0]), .Y(stage[6]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(stage[6]), .QN(response));
endmodule
