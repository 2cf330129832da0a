// Invalidation unit

module iotlb_inv
  import iotlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_sync,
  input  logic                  scan_en,

  input  logic                  inv_req_valid,
  output logic                  inv_req_ready,
  input  logic [INV_W-1:0]      inv_req_data,
  output logic                  inv_cpl_valid,

  output logic                  open_next,
  input  logic [PORTS-1:0]      accepted,
  input  logic [PORTS-1:0]      delivered,

  output logic                  lookup_load,
  output logic                  lookup_select,
  output logic [PASID_W-1:0]    lookup_pasid,
  input  logic                  found,
  input  logic [CTX_W-1:0]      found_id,
  output logic                  remove,

  output logic                  op_valid,
  output logic [SLICE_W-1:0]    op_slice,
  output logic [CTX_W-1:0]      op_context,
  output logic [VPN_W-1:0]      op_vpn,
  input  logic                  op_sent,

  output logic                  clear_req,
  input  logic [SLICES-1:0]     clear_ack,
  output logic                  range_req,
  output logic [CTX_W-1:0]      range_ctx,
  output logic [VPN_W-1:0]      range_vpn,
  output logic [SIZE_W-1:0]     range_size,
  input  logic [SLICES-1:0]     range_ack,
  input  logic [SLICES-1:0]     page_done,

  output logic                  busy
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    DRAIN,
    LOOKUP,
    DISPATCH,
    CLEAR,
    CLEAR_END,
    PAGE,
    PAGE_WAIT,
    RANGE,
    RANGE_END
  } state_t;

  state_t              state;
  state_t              state_next;
  logic                ready_q;
  logic [INV_W-1:0]    command;
  logic [1:0]          kind;
  logic                accept;
  logic                finish;
  logic                busy_next;
  logic [7:0]          outstanding;
  logic [2:0]          accepted_total;
  logic [2:0]          delivered_total;
  logic [SLICES-1:0]   clear_ack_q;
  logic [SLICES-1:0]   range_ack_q;
  logic [SLICES-1:0]   page_done_q;
  logic                command_clock;
  logic [CTX_W-1:0]    context_q;

  assign kind = command[INV_TYPE_LSB +: 2];
  assign lookup_pasid = command[INV_PASID_LSB +: PASID_W];
  assign op_vpn = command[INV_VPN_LSB +: VPN_W];
  assign range_vpn = op_vpn;
  assign range_size = command[INV_SIZE_LSB +: SIZE_W];
  assign op_context = context_q;
  assign range_ctx = context_q;
  assign lookup_load = state_next == LOOKUP;

  // The synchronizer output asserts between edges, so ready is also gated directly.
  assign inv_req_ready = ready_q && rst_n_sync;
  assign accept = inv_req_valid && ready_q;

  // capture the command on acceptance
  iotlb_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command <= inv_req_data;
  end

  // count requests accepted at the ports and not yet answered
  always_comb begin
    accepted_total = '0;
    delivered_total = '0;
    for (int port = 0; port < PORTS; port++) begin
      accepted_total = accepted_total + 3'(accepted[port]);
      delivered_total = delivered_total + 3'(delivered[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(accepted_total) - 8'(delivered_total);
    end
  end

  // register the slice acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack_q <= '0;
      range_ack_q <= '0;
      page_done_q <= '0;
    end else begin
      clear_ack_q <= clear_ack;
      range_ack_q <= range_ack;
      page_done_q <= page_done;
    end
  end

  // Hold the ports closed from acceptance until completion. The count needs
  // one cycle to take in requests accepted on the same edge, hence SETTLE.
  always_comb begin
    state_next = state;
    finish = 1'b0;
    remove = 1'b0;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        if (outstanding == '0) begin
          if (kind == INV_PASID || kind == INV_RANGE) begin
            state_next = LOOKUP;
          end else begin
            state_next = CLEAR;
          end
        end
      end
      LOOKUP: begin
        state_next = DISPATCH;
      end
      DISPATCH: begin
        if (kind == INV_PASID) begin
          remove = found;
          finish = 1'b1;
        end else if (!found) begin
          finish = 1'b1;
        end else if (range_size == SIZE_4K) begin
          state_next = PAGE;
        end else begin
          state_next = RANGE;
        end
      end
      CLEAR: begin
        if (&clear_ack_q) begin
          state_next = CLEAR_END;
        end
      end
      CLEAR_END: begin
        if (clear_ack_q == '0) begin
          finish = 1'b1;
        end
      end
      PAGE: begin
        if (op_sent) begin
          state_next = PAGE_WAIT;
        end
      end
      PAGE_WAIT: begin
        if (page_done_q[op_slice]) begin
          finish = 1'b1;
        end
      end
      RANGE: begin
        if (&range_ack_q) begin
          state_next = RANGE_END;
        end
      end
      RANGE_END: begin
        if (range_ack_q == '0) begin
          finish = 1'b1;
        end
      end
      default: begin
        finish = 1'b1;
      end
    endcase
    if (finish) begin
      state_next = IDLE;
    end
    busy_next = state_next != IDLE;
    open_next = !busy_next;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_q <= 1'b0;
      inv_cpl_valid <= 1'b0;
      lookup_select <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= !busy_next;
      inv_cpl_valid <= finish;
      lookup_select <= state_next inside {LOOKUP, DISPATCH, PAGE, PAGE_WAIT, RANGE, RANGE_END};
    end
  end

  // slice commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_req <= 1'b0;
      range_req <= 1'b0;
    end else begin
      clear_req <= state_next == CLEAR;
      range_req <= state_next == RANGE;
    end
  end

  assign op_valid = state == PAGE;
  assign busy = state != IDLE;

  // Keep the ID found, because a port may reuse the borrowed register once the lookup is done.
  always_ff @(posedge clk) begin
    if (state == DISPATCH) begin
      context_q <= found_id;
    end
  end

  // find the slice that owns the page
  always_ff @(posedge clk) begin
    op_slice <= slice_of(op_vpn);
  end

endmodule
