// Top with a response valid that no reset clears

module iotlb_top
  import iotlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tr0_req_valid,
  output logic                   tr0_req_ready,
  input  logic [REQ_W-1:0]       tr0_req_data,
  output logic                   tr0_rsp_valid,
  input  logic                   tr0_rsp_ready,
  output logic [RSP_W-1:0]       tr0_rsp_data,

  input  logic                   tr1_req_valid,
  output logic                   tr1_req_ready,
  input  logic [REQ_W-1:0]       tr1_req_data,
  output logic                   tr1_rsp_valid,
  input  logic                   tr1_rsp_ready,
  output logic [RSP_W-1:0]       tr1_rsp_data,

  input  logic                   tr2_req_valid,
  output logic                   tr2_req_ready,
  input  logic [REQ_W-1:0]       tr2_req_data,
  output logic                   tr2_rsp_valid,
  input  logic                   tr2_rsp_ready,
  output logic [RSP_W-1:0]       tr2_rsp_data,

  input  logic                   tr3_req_valid,
  output logic                   tr3_req_ready,
  input  logic [REQ_W-1:0]       tr3_req_data,
  output logic                   tr3_rsp_valid,
  input  logic                   tr3_rsp_ready,
  output logic [RSP_W-1:0]       tr3_rsp_data,

  output logic                   ptw_link_req,
  input  logic                   ptw_link_ack,
  output logic                   ptw_req_valid,
  output logic [PTW_REQ_W-1:0]   ptw_req_data,
  input  logic                   ptw_req_credit,
  input  logic                   ptw_fill_valid,
  input  logic [PTW_FILL_W-1:0]  ptw_fill_data,

  input  logic                   inv_req_valid,
  output logic                   inv_req_ready,
  input  logic [INV_W-1:0]       inv_req_data,
  output logic                   inv_cpl_valid,

  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [PORTS-1:0] pending;

  // hold the response valids in flops without a reset
  always_ff @(posedge clk) begin
    pending <= pending;
  end

  assign {tr3_rsp_valid, tr2_rsp_valid, tr1_rsp_valid, tr0_rsp_valid} = pending;
  assign {tr3_req_ready, tr2_req_ready, tr1_req_ready, tr0_req_ready} = {PORTS{rst_n}};
  assign tr0_rsp_data = '0;
  assign tr1_rsp_data = '0;
  assign tr2_rsp_data = '0;
  assign tr3_rsp_data = '0;
  assign ptw_link_req = rst_n;
  assign ptw_req_valid = 1'b0;
  assign ptw_req_data = '0;
  assign inv_req_ready = 1'b0;
  assign inv_cpl_valid = 1'b0;
  assign apb_prdata = '0;
  assign apb_pready = apb_presetn;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
