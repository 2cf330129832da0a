// Slice flush sweep and clear

module iotlb_sweep
  import iotlb_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [CTX_IDS-1:0] flush_mask,
  output logic [CTX_IDS-1:0] flush_done,
  input  logic [CTX_IDS-1:0] ctx_held,

  input  logic               range_req,
  input  logic [CTX_W-1:0]   range_ctx,
  input  logic [VPN_W-1:0]   range_vpn,
  input  logic [SIZE_W-1:0]  range_size,
  output logic               range_ack,

  input  logic               clear_req,
  output logic               clear_ack,
  output logic               clear_all,

  output logic               sweep_request,
  output logic [SET_W-1:0]   sweep_set,
  output logic               sweep_last,
  input  logic               sweep_grant,
  input  logic               pass_end,

  output logic [CTX_IDS-1:0] flush_mask_seen,
  output logic [CTX_IDS-1:0] sweep_ids,
  output logic               range_active,
  output logic [CTX_W-1:0]   range_ctx_seen,
  output logic [VPN_W-1:0]   range_vpn_seen,
  output logic [SIZE_W-1:0]  range_size_seen,

  output logic               busy
);

  logic               range_req_seen;
  logic               clear_req_seen;
  logic [CTX_IDS-1:0] covered;
  logic [CTX_IDS-1:0] pending_ids;
  logic               range_pending;
  logic               pass_active;
  logic               pass_start;
  logic               issue_done;
  logic               range_clock;

  // capture the level inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_mask_seen <= '0;
      range_req_seen <= 1'b0;
      clear_req_seen <= 1'b0;
    end else begin
      flush_mask_seen <= flush_mask;
      range_req_seen <= range_req;
      clear_req_seen <= clear_req;
    end
  end

  // clear every valid bit once per request
  assign clear_all = clear_req_seen & !clear_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req_seen;
    end
  end

  // start a pass for every flushing ID not yet covered and for a new range
  assign pending_ids = flush_mask_seen & ~covered & ~sweep_ids;
  assign range_pending = range_req_seen & !range_ack & !range_active;
  assign pass_start = !pass_active & ((|pending_ids) | range_pending);

  iotlb_clock_gate u_range_gate (
    .clk(clk),
    .enable(pass_start | reset),
    .test_enable(scan_en),
    .gated_clk(range_clock)
  );

  always_ff @(posedge range_clock) begin
    range_ctx_seen <= range_ctx;
    range_vpn_seen <= range_vpn;
    range_size_seen <= range_size;
  end

  // step through the sets, one per granted slot
  assign sweep_request = pass_active & !issue_done;
  assign sweep_last = sweep_set == SET_W'(SETS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      issue_done <= 1'b0;
      sweep_set <= '0;
      sweep_ids <= '0;
      range_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      issue_done <= 1'b0;
      sweep_set <= '0;
      sweep_ids <= pending_ids;
      range_active <= range_pending;
    end else if (pass_end) begin
      pass_active <= 1'b0;
      sweep_ids <= '0;
      range_active <= 1'b0;
    end else begin
      sweep_ids <= sweep_ids & flush_mask_seen;
      if (sweep_grant) begin
        sweep_set <= sweep_set + SET_W'(1);
        issue_done <= sweep_last;
      end
    end
  end

  // mark IDs covered once the pass has written its last set
  always_ff @(posedge clk) begin
    if (reset) begin
      covered <= '0;
      range_ack <= 1'b0;
    end else begin
      covered <= (covered | (pass_end ? sweep_ids : '0)) & flush_mask_seen;
      range_ack <= (range_ack & range_req_seen) | (pass_end & range_active);
    end
  end

  // report an ID done once covered and no longer held anywhere in the slice
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_done <= '0;
    end else begin
      flush_done <= flush_mask_seen & covered & ~ctx_held;
    end
  end

  assign busy = pass_active | (|pending_ids) | range_pending | (clear_req_seen ^ clear_ack) | (range_req_seen ^ range_ack) | (|(flush_mask_seen ^ flush_done));

endmodule
