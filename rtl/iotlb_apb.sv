// APB slave and bridge to the core registers

module iotlb_apb (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_req_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        bridge_rst_n;
  logic        core_ready;
  logic        waiting;
  logic        start;
  logic        finish;
  logic        idle;
  logic        done;
  logic [31:0] rdata;
  logic        error;
  logic        pending;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // The request and its word are not cleared by the APB reset, so the reset that starts an access
  // must change only at an edge. The bridge takes its own synchronizer, whose output falls at the
  // first edge in reset and rises with apb_rst_n. Only apb_pready takes apb_rst_n, to fall at once.
  iotlb_reset_clocked u_reset_clocked (
    .clk           (apb_pclk),
    .rst_n_async   (apb_presetn),
    .rst_n_clocked (bridge_rst_n)
  );

  // An access counts from its setup phase. The cycle with pready high ends it.
  assign waiting = apb_psel && !ready_q && !pending;

  // Start only after any handshake left over from an APB reset has ended.
  assign start = bridge_rst_n && waiting && core_ready && idle;

  // end at once while the core side is not ready
  assign finish = (waiting && !core_ready) || (pending && (!core_ready || done));

  iotlb_cdc u_cdc (
    .apb_pclk      (apb_pclk),
    .start         (start),
    .write         (apb_pwrite),
    .address       (apb_paddr),
    .wdata         (apb_pwdata),
    .core_ready    (core_ready),
    .idle          (idle),
    .done          (done),
    .rdata         (rdata),
    .error         (error),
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

  // access in flight
  always_ff @(posedge apb_pclk) begin
    if (!bridge_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= start || (pending && !finish);
    end
  end

  // completion, with an error whenever the core side is not ready
  always_ff @(posedge apb_pclk) begin
    if (!bridge_rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ready_q <= finish;
      error_q <= finish && (!core_ready || error);
      if (finish) begin
        rdata_q <= core_ready ? rdata : '0;
      end
    end
  end

  // The reset asserts between edges, so pready is also gated directly.
  assign apb_pready = ready_q && apb_rst_n;
  assign apb_pslverr = error_q;
  assign apb_prdata = rdata_q;

endmodule
