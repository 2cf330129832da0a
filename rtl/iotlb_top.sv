// Auckland-IOTLB top level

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

  // resets
  logic                       core_rst_n;
  logic                       apb_rst_n;
  logic [SLICES-1:0]          slice_rst_n;
  logic [PORTS-1:0]           port_rst_n;
  logic                       ctx_rst_n;
  logic                       req_rst_n;
  logic                       rsp_rst_n;
  logic                       ptw_rst_n;
  logic                       inv_rst_n;
  logic                       regs_rst_n;

  // translation ports
  logic [PORTS-1:0]           port_req_valid;
  logic [PORTS-1:0]           port_req_ready;
  logic [REQ_W-1:0]           port_req_data [PORTS];
  logic [PORTS-1:0]           port_rsp_valid;
  logic                       walker_req_valid;
  logic                       completion_valid;
  logic [PORTS-1:0]           port_rsp_ready;
  logic [PORTS*RSP_W-1:0]     port_rsp_data;

  // input stage and context lookup
  logic [PORTS-1:0]           stage_valid;
  logic [PORTS*REQ_W-1:0]     stage_data;
  logic [PORTS*PASID_W-1:0]   stage_pasid;
  logic [PORTS-1:0]           advance;
  logic [PORTS-1:0]           accepted;
  logic [PORTS-1:0]           delivered;
  logic                       open_next;
  logic [PORTS-1:0]           lookup_done;
  logic [PORTS-1:0]           lookup_bound;
  logic [PORTS*CTX_W-1:0]     lookup_context;
  logic                       bind_valid;
  logic [CTX_W-1:0]           bind_entry;
  logic [CTX_W-1:0]           bind_id;
  logic [CTX_IDS-1:0]         held_ids;
  logic [SLICES*CTX_W-1:0]    sent_id;
  logic [5:0]                 active_count;
  logic [5:0]                 flushing_count;

  // invalidation
  logic                       inv_load;
  logic                       inv_select;
  logic [PASID_W-1:0]         inv_pasid;
  logic                       inv_found;
  logic [CTX_W-1:0]           inv_id;
  logic                       inv_remove;
  logic                       inv_busy;
  logic                       op_valid;
  logic [SLICE_W-1:0]         op_slice;
  logic [CTX_W-1:0]           op_context;
  logic [VPN_W-1:0]           op_vpn;
  logic                       op_sent;

  // walker map
  logic [CTX_W-1:0]           map_id;
  logic [PASID_W-1:0]         map_pasid;
  logic                       link_up;

  // slice boundary
  logic [SLICES-1:0]          slice_req_valid;
  logic [SLICES*SREQ_W-1:0]   slice_req_data;
  logic [SLICES-1:0]          slice_req_credit;
  logic [SLICES-1:0]          slice_rsp_valid;
  logic [SLICES*SRSP_W-1:0]   slice_rsp_data;
  logic [SLICES-1:0]          slice_rsp_credit;
  logic [SLICES-1:0]          slice_walk_valid;
  logic [SLICES*SWALK_W-1:0]  slice_walk_data;
  logic [SLICES-1:0]          slice_walk_credit;
  logic [SLICES-1:0]          slice_fill_valid;
  logic [SFILL_W-1:0]         slice_fill_data;
  logic                       clear_req;
  logic [SLICES-1:0]          clear_ack;
  logic                       range_req;
  logic [CTX_W-1:0]           range_ctx;
  logic [VPN_W-1:0]           range_vpn;
  logic [SIZE_W-1:0]          range_size;
  logic [SLICES-1:0]          range_ack;
  logic [CTX_IDS-1:0]         flush_mask;
  logic [SLICES*CTX_IDS-1:0]  flush_done;
  logic [SLICES-1:0]          page_done;

  // APB to core registers
  logic                       reg_req_valid;
  logic                       reg_write;
  logic [11:0]                reg_addr;
  logic [31:0]                reg_wdata;
  logic                       reg_rsp_valid;
  logic [31:0]                reg_rdata;
  logic                       reg_error;
  logic [PORTS*STATUS_W-1:0]  rsp_status;
  logic [PORTS*TAG_W-1:0]     rsp_tag;

  // synchronize both resets
  iotlb_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  iotlb_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .rst_n_async (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_n_sync  (apb_rst_n)
  );

  // The synchronizer output only gates the ready outputs and the link request.
  // Each unit takes its own registered copy to keep that net small.
  always_ff @(posedge clk) begin
    port_rst_n <= {PORTS{core_rst_n}};
    ctx_rst_n <= core_rst_n;
    req_rst_n <= core_rst_n;
    rsp_rst_n <= core_rst_n;
    ptw_rst_n <= core_rst_n;
    inv_rst_n <= core_rst_n;
    regs_rst_n <= core_rst_n;
  end

  // gather the translation ports
  assign port_req_valid = {tr3_req_valid, tr2_req_valid, tr1_req_valid, tr0_req_valid};
  assign port_req_data[0] = tr0_req_data;
  assign port_req_data[1] = tr1_req_data;
  assign port_req_data[2] = tr2_req_data;
  assign port_req_data[3] = tr3_req_data;
  assign port_rsp_ready = {tr3_rsp_ready, tr2_rsp_ready, tr1_rsp_ready, tr0_rsp_ready};

  assign tr0_req_ready = port_req_ready[0];
  assign tr1_req_ready = port_req_ready[1];
  assign tr2_req_ready = port_req_ready[2];
  assign tr3_req_ready = port_req_ready[3];
  // Gate every valid output with the synchronizer output, which asserts at once, so that no
  // transfer completes on the edges where the registered reset copies have not yet acted.
  assign tr0_rsp_valid = port_rsp_valid[0] && core_rst_n;
  assign tr1_rsp_valid = port_rsp_valid[1] && core_rst_n;
  assign tr2_rsp_valid = port_rsp_valid[2] && core_rst_n;
  assign tr3_rsp_valid = port_rsp_valid[3] && core_rst_n;
  assign ptw_req_valid = walker_req_valid && core_rst_n;
  assign inv_cpl_valid = completion_valid && core_rst_n;
  assign tr0_rsp_data = port_rsp_data[0*RSP_W +: RSP_W];
  assign tr1_rsp_data = port_rsp_data[1*RSP_W +: RSP_W];
  assign tr2_rsp_data = port_rsp_data[2*RSP_W +: RSP_W];
  assign tr3_rsp_data = port_rsp_data[3*RSP_W +: RSP_W];

  // input stage of each port
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    iotlb_port_in u_port_in (
      .clk          (clk),
      .rst_n        (port_rst_n[port]),
      .rst_n_sync   (core_rst_n),
      .scan_en      (scan_en),
      .req_valid    (port_req_valid[port]),
      .req_ready    (port_req_ready[port]),
      .req_data     (port_req_data[port]),
      .lookup_load  (port == 0 ? inv_load : 1'b0),
      .lookup_pasid (inv_pasid),
      .open_next    (open_next),
      .advance      (advance[port]),
      .stage_valid  (stage_valid[port]),
      .stage_data   (stage_data[port*REQ_W +: REQ_W]),
      .accepted     (accepted[port])
    );

    assign stage_pasid[port*PASID_W +: PASID_W] = stage_data[port*REQ_W + REQ_PASID_LSB +: PASID_W];
  end

  // context IDs
  iotlb_ctx u_ctx (
    .clk            (clk),
    .rst_n          (ctx_rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (stage_valid),
    .lookup_pasid   (stage_pasid),
    .lookup_done    (lookup_done),
    .lookup_bound   (lookup_bound),
    .lookup_context (lookup_context),
    .bind_valid     (bind_valid),
    .bind_entry     (bind_entry),
    .bind_id        (bind_id),
    .held_ids       (held_ids),
    .sent_valid     (slice_req_valid),
    .sent_id        (sent_id),
    .flush_done     (flush_done),
    .flush_mask     (flush_mask),
    .inv_select     (inv_select),
    .inv_found      (inv_found),
    .inv_id         (inv_id),
    .inv_remove     (inv_remove),
    .walk_id        (map_id),
    .walk_pasid     (map_pasid),
    .active_count   (active_count),
    .flushing_count (flushing_count)
  );

  // requests to the slices
  iotlb_req_xbar u_req_xbar (
    .clk              (clk),
    .rst_n            (req_rst_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid),
    .stage_data       (stage_data),
    .lookup_done      (lookup_done),
    .lookup_bound     (lookup_bound),
    .lookup_context   (lookup_context),
    .advance          (advance),
    .bind_valid       (bind_valid),
    .bind_entry       (bind_entry),
    .bind_id          (bind_id),
    .op_valid         (op_valid),
    .op_slice         (op_slice),
    .op_context       (op_context),
    .op_vpn           (op_vpn),
    .op_sent          (op_sent),
    .slice_req_valid  (slice_req_valid),
    .slice_req_data   (slice_req_data),
    .slice_req_credit (slice_req_credit),
    .held_ids         (held_ids)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_sent
    assign sent_id[slice*CTX_W +: CTX_W] = slice_req_data[slice*SREQ_W + SREQ_CTX_LSB +: CTX_W];
  end

  // responses to the ports
  iotlb_rsp_xbar u_rsp_xbar (
    .clk              (clk),
    .rst_n            (rsp_rst_n),
    .scan_en          (scan_en),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_data   (slice_rsp_data),
    .slice_rsp_credit (slice_rsp_credit),
    .rsp_valid        (port_rsp_valid),
    .rsp_data         (port_rsp_data),
    .rsp_ready        (port_rsp_ready),
    .delivered        (delivered)
  );

  // walker link
  iotlb_ptw_if u_ptw_if (
    .clk            (clk),
    .rst_n          (ptw_rst_n),
    .rst_n_sync     (core_rst_n),
    .scan_en        (scan_en),
    .ptw_link_req   (ptw_link_req),
    .ptw_link_ack   (ptw_link_ack),
    .ptw_req_valid  (walker_req_valid),
    .ptw_req_data   (ptw_req_data),
    .ptw_req_credit (ptw_req_credit),
    .ptw_fill_valid (ptw_fill_valid),
    .ptw_fill_data  (ptw_fill_data),
    .walk_valid     (slice_walk_valid),
    .walk_data      (slice_walk_data),
    .walk_credit    (slice_walk_credit),
    .fill_valid     (slice_fill_valid),
    .fill_data      (slice_fill_data),
    .map_id         (map_id),
    .map_pasid      (map_pasid),
    .link_up        (link_up)
  );

  // invalidations
  iotlb_inv u_inv (
    .clk           (clk),
    .rst_n         (inv_rst_n),
    .rst_n_sync    (core_rst_n),
    .scan_en       (scan_en),
    .inv_req_valid (inv_req_valid),
    .inv_req_ready (inv_req_ready),
    .inv_req_data  (inv_req_data),
    .inv_cpl_valid (completion_valid),
    .open_next     (open_next),
    .accepted      (accepted),
    .delivered     (delivered),
    .lookup_load   (inv_load),
    .lookup_select (inv_select),
    .lookup_pasid  (inv_pasid),
    .found         (inv_found),
    .found_id      (inv_id),
    .remove        (inv_remove),
    .op_valid      (op_valid),
    .op_slice      (op_slice),
    .op_context    (op_context),
    .op_vpn        (op_vpn),
    .op_sent       (op_sent),
    .clear_req     (clear_req),
    .clear_ack     (clear_ack),
    .range_req     (range_req),
    .range_ctx     (range_ctx),
    .range_vpn     (range_vpn),
    .range_size    (range_size),
    .range_ack     (range_ack),
    .page_done     (page_done),
    .busy          (inv_busy)
  );

  // APB bridge and core registers
  iotlb_apb u_apb (
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .reg_req_valid (reg_req_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_status
    assign rsp_status[port*STATUS_W +: STATUS_W] = port_rsp_data[port*RSP_W + RSP_STATUS_LSB +: STATUS_W];
    assign rsp_tag[port*TAG_W +: TAG_W] = port_rsp_data[port*RSP_W + RSP_TAG_LSB +: TAG_W];
  end

  iotlb_regs u_regs (
    .clk                 (clk),
    .rst_n               (regs_rst_n),
    .reg_req_valid       (reg_req_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .rsp_fire            (port_rsp_valid & port_rsp_ready),
    .rsp_status          (rsp_status),
    .rsp_tag             (rsp_tag),
    .inv_cpl             (completion_valid),
    .status_active_ids   (active_count),
    .status_flushing_ids (flushing_count),
    .status_link_up      (link_up),
    .status_inv_busy     (inv_busy)
  );

  // The top chains are stitched in the layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // slices, each with its own copy of the reset in the spine
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int CHAIN = TOP_SCAN_CHAINS + slice * SLICE_SCAN_CHAINS;

    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= core_rst_n;
    end

    iotlb_slice u_slice (
      .clk         (clk),
      .rst_n       (slice_rst_n[slice]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[CHAIN +: SLICE_SCAN_CHAINS]),
      .scan_out    (scan_out[CHAIN +: SLICE_SCAN_CHAINS]),
      .req_valid   (slice_req_valid[slice]),
      .req_data    (slice_req_data[slice*SREQ_W +: SREQ_W]),
      .req_credit  (slice_req_credit[slice]),
      .rsp_valid   (slice_rsp_valid[slice]),
      .rsp_data    (slice_rsp_data[slice*SRSP_W +: SRSP_W]),
      .rsp_credit  (slice_rsp_credit[slice]),
      .walk_valid  (slice_walk_valid[slice]),
      .walk_data   (slice_walk_data[slice*SWALK_W +: SWALK_W]),
      .walk_credit (slice_walk_credit[slice]),
      .fill_valid  (slice_fill_valid[slice]),
      .fill_data   (slice_fill_data),
      .clear_req   (clear_req),
      .clear_ack   (clear_ack[slice]),
      .range_req   (range_req),
      .range_ctx   (range_ctx),
      .range_vpn   (range_vpn),
      .range_size  (range_size),
      .range_ack   (range_ack[slice]),
      .flush_mask  (flush_mask),
      .flush_done  (flush_done[slice*CTX_IDS +: CTX_IDS]),
      .inv_done    (page_done[slice])
    );
  end

endmodule
