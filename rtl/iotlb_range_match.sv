// Page range compare

module iotlb_range_match
  import iotlb_pkg::*;
(
  input  logic [VPN_W-1:0]  vpn,
  input  logic [VPN_W-1:0]  base,
  input  logic [SIZE_W-1:0] size,
  output logic              in_range
);

  localparam int GROUP_W = 9;
  localparam int GROUPS = VPN_W / GROUP_W;

  logic [GROUPS-1:0] group_equal;

  // compare the nine-bit groups that lie above the range size
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_equal[group] = (vpn[group * GROUP_W +: GROUP_W] == base[group * GROUP_W +: GROUP_W]) || (group < int'(size));
    end
  end

  assign in_range = &group_equal;

endmodule
