// Auckland-IOTLB shared definitions

package iotlb_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int SLICES = 8;
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int CTX_SETS = 8;
  localparam int CTX_WAYS = 4;
  localparam int CTX_IDS = 32;
  localparam int MISSQ_ENTRIES = 8;
  localparam int SLICE_REQ_CREDITS = 4;
  localparam int SLICE_RSP_CREDITS = 4;
  localparam int SLICE_WALK_CREDITS = 2;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // field widths
  localparam int PASID_W = 20;
  localparam int VPN_W = 36;
  localparam int TAG_W = 12;
  localparam int ACCESS_W = 4;
  localparam int CTX_W = 5;
  localparam int SET_W = 8;
  localparam int VTAG_W = VPN_W - SET_W;
  localparam int SLICE_W = 3;
  localparam int PORT_W = 2;
  localparam int PPN_W = 36;
  localparam int PERM_W = 4;
  localparam int ATTR_W = 4;
  localparam int SIZE_W = 2;
  localparam int STATUS_W = 2;
  localparam int ENTRY_W = 3;
  localparam int MISS_ID_W = SLICE_W + ENTRY_W;

  // translation request word
  localparam int REQ_W = 72;
  localparam int REQ_PASID_LSB = 52;
  localparam int REQ_VPN_LSB = 16;
  localparam int REQ_TAG_LSB = 4;
  localparam int REQ_ACCESS_LSB = 0;

  // access type bits, also the permission bits
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_EXECUTE = 2;
  localparam int ACCESS_PRIVILEGED = 3;

  // translation response word
  localparam int RSP_W = 60;
  localparam int RSP_TAG_LSB = 48;
  localparam int RSP_STATUS_LSB = 46;
  localparam int RSP_PPN_LSB = 10;
  localparam int RSP_PERM_LSB = 6;
  localparam int RSP_ATTR_LSB = 2;
  localparam int RSP_SIZE_LSB = 0;

  // response status codes
  localparam logic [STATUS_W-1:0] STATUS_HIT = 2'b00;
  localparam logic [STATUS_W-1:0] STATUS_FILL = 2'b01;
  localparam logic [STATUS_W-1:0] STATUS_FAULT = 2'b11;

  // page sizes
  localparam logic [SIZE_W-1:0] SIZE_4K = 2'd0;
  localparam logic [SIZE_W-1:0] SIZE_2M = 2'd1;
  localparam logic [SIZE_W-1:0] SIZE_1G = 2'd2;
  localparam logic [SIZE_W-1:0] SIZE_512G = 2'd3;

  // walker request word
  localparam int PTW_REQ_W = 66;
  localparam int PTW_REQ_PASID_LSB = 46;
  localparam int PTW_REQ_VPN_LSB = 10;
  localparam int PTW_REQ_ACCESS_LSB = 6;
  localparam int PTW_REQ_MISS_ID_LSB = 0;

  // walker fill word
  localparam int PTW_FILL_W = 53;
  localparam int PTW_FILL_MISS_ID_LSB = 47;
  localparam int PTW_FILL_FAULT_BIT = 46;
  localparam int PTW_FILL_PPN_LSB = 10;
  localparam int PTW_FILL_PERM_LSB = 6;
  localparam int PTW_FILL_ATTR_LSB = 2;
  localparam int PTW_FILL_SIZE_LSB = 0;

  // invalidation request word
  localparam int INV_W = 60;
  localparam int INV_TYPE_LSB = 58;
  localparam int INV_PASID_LSB = 38;
  localparam int INV_VPN_LSB = 2;
  localparam int INV_SIZE_LSB = 0;
  localparam logic [1:0] INV_ALL = 2'd0;
  localparam logic [1:0] INV_PASID = 2'd1;
  localparam logic [1:0] INV_RANGE = 2'd2;

  // top to slice request word
  localparam int SREQ_W = 60;
  localparam int SREQ_OP_BIT = 59;
  localparam int SREQ_PORT_LSB = 57;
  localparam int SREQ_TAG_LSB = 45;
  localparam int SREQ_ACCESS_LSB = 41;
  localparam int SREQ_CTX_LSB = 36;
  localparam int SREQ_VPN_LSB = 0;
  localparam logic SREQ_OP_LOOKUP = 1'b0;
  localparam logic SREQ_OP_INVALIDATE = 1'b1;

  // slice to top response word
  localparam int SRSP_W = 62;
  localparam int SRSP_PORT_LSB = 60;

  // slice to top walk word
  localparam int SWALK_W = 48;
  localparam int SWALK_CTX_LSB = 43;
  localparam int SWALK_VPN_LSB = 7;
  localparam int SWALK_ACCESS_LSB = 3;
  localparam int SWALK_ENTRY_LSB = 0;

  // top to slice fill word
  localparam int SFILL_W = 50;
  localparam int SFILL_ENTRY_LSB = 47;
  localparam int SFILL_FAULT_BIT = 46;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HITS = 12'h010;
  localparam logic [11:0] REG_MISSES = 12'h014;
  localparam logic [11:0] REG_FAULTS = 12'h018;
  localparam logic [11:0] REG_INVALIDATIONS = 12'h01C;
  localparam logic [11:0] REG_FAULT_LOG = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h1074_0100;

  // slice selection: XOR fold of VPN[35:8] into 3 bits
  function automatic logic [SLICE_W-1:0] slice_of(input logic [VPN_W-1:0] vpn);
    logic [SLICE_W-1:0] fold;
    fold = '0;
    for (int bit_index = SET_W; bit_index < VPN_W; bit_index++) begin
      fold[(bit_index - SET_W) % SLICE_W] ^= vpn[bit_index];
    end
    return fold;
  endfunction

  // context table set: XOR fold of the PASID into 3 bits
  function automatic logic [2:0] ctx_set_of(input logic [PASID_W-1:0] pasid);
    logic [2:0] fold;
    fold = '0;
    for (int bit_index = 0; bit_index < PASID_W; bit_index++) begin
      fold[bit_index % 3] ^= pasid[bit_index];
    end
    return fold;
  endfunction

endpackage
