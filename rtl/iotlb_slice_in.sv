// Slice request queue and slot arbiter

module iotlb_slice_in
  import iotlb_pkg::*;
#(
  localparam int FREE_W = $clog2(MISSQ_ENTRIES + 1)
)
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                req_valid,
  input  logic [SREQ_W-1:0]   req_data,
  output logic                req_credit,

  input  logic                sweep_request,
  input  logic [SET_W-1:0]    sweep_set,
  input  logic                sweep_last,
  output logic                sweep_grant,

  input  logic                install_read_request,
  input  logic                install_write_request,
  input  logic [ENTRY_W-1:0]  install_entry,
  input  logic [CTX_W-1:0]    install_ctx,
  input  logic [VPN_W-1:0]    install_vpn,
  input  logic [WAYS-1:0]     install_way,
  output logic                install_read_grant,
  output logic                install_write_grant,

  input  logic                response_credit_ok,
  input  logic [FREE_W-1:0]   missq_free,
  input  logic [1:0]          lookups_in_flight,

  output logic                issue_lookup,
  output logic                issue_invalidate,
  output logic                issue_sweep,
  output logic                issue_install_read,
  output logic                issue_install_write,
  output logic [SET_W-1:0]    issue_set,
  output logic [CTX_W-1:0]    issue_ctx,
  output logic [VPN_W-1:0]    issue_vpn,
  output logic [ACCESS_W-1:0] issue_access,
  output logic [PORT_W-1:0]   issue_port,
  output logic [TAG_W-1:0]    issue_tag,
  output logic [ENTRY_W-1:0]  issue_entry,
  output logic [WAYS-1:0]     issue_way,
  output logic                issue_last,

  output logic [CTX_IDS-1:0]  ctx_held,
  output logic                busy
);

  // The input register is the last queue place, so it holds its request while the queue is full.
  localparam int DEPTH = SLICE_REQ_CREDITS - 1;

  logic              input_valid;
  logic [SREQ_W-1:0] input_data;
  logic              input_clock;

  logic [DEPTH-1:0]  queue_valid;
  logic [SREQ_W-1:0] queue_data [DEPTH];

  logic              head_valid;
  logic [SREQ_W-1:0] head_data;
  logic              head_invalidate;
  logic              head_ready;
  logic              grant_head;
  logic              room_ok;

  logic              input_taken;
  logic              input_pending;
  logic              input_hold;
  logic [DEPTH-1:0]  shifted_valid;
  logic [SREQ_W-1:0] shifted_data [DEPTH];
  logic [DEPTH-1:0]  insert;

  logic [1:0]        sweep_refusals;
  logic              sweep_owed;
  logic              use_install;

  // capture the request pins
  iotlb_clock_gate u_input_gate (
    .clk(clk),
    .enable(req_valid | reset),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid | input_hold;
    end
  end

  // select the oldest request
  assign head_valid = queue_valid[0] | input_valid;
  assign head_data = queue_valid[0] ? queue_data[0] : input_data;
  assign head_invalidate = head_data[SREQ_OP_BIT];

  // shift the queue on a grant and append the input register
  assign input_taken = grant_head & !queue_valid[0];
  assign input_pending = input_valid & !input_taken;

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      if (place + 1 < DEPTH) begin
        shifted_valid[place] = grant_head ? queue_valid[place + 1] : queue_valid[place];
        shifted_data[place] = grant_head ? queue_data[place + 1] : queue_data[place];
      end else begin
        shifted_valid[place] = grant_head ? 1'b0 : queue_valid[place];
        shifted_data[place] = queue_data[place];
      end
    end
    for (int place = 0; place < DEPTH; place++) begin
      if (place == 0) begin
        insert[place] = input_pending & !shifted_valid[place];
      end else begin
        insert[place] = input_pending & !shifted_valid[place] & shifted_valid[place - 1];
      end
    end
  end

  assign input_hold = input_pending & !(|insert);

  for (genvar place = 0; place < DEPTH; place++) begin : queue_place
    logic place_clock;

    iotlb_clock_gate u_gate (
      .clk(clk),
      .enable(grant_head | insert[place] | reset),
      .test_enable(scan_en),
      .gated_clk(place_clock)
    );

    logic [SREQ_W-1:0] data_q;

    always_ff @(posedge place_clock) begin
      data_q <= insert[place] ? input_data : shifted_data[place];
    end

    assign queue_data[place] = data_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[place] <= 1'b0;
      end else begin
        queue_valid[place] <= shifted_valid[place] | insert[place];
      end
    end
  end

  // return one credit per granted request
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= grant_head;
    end
  end

  // admit a lookup only with a response credit and miss queue room for every lookup in flight
  assign room_ok = missq_free > FREE_W'(lookups_in_flight);
  assign head_ready = head_valid & (head_invalidate | (response_credit_ok & room_ok));

  // arbitrate the slot
  assign sweep_owed = sweep_request & (sweep_refusals == 2'd3);
  assign install_write_grant = !sweep_owed & install_write_request;
  assign install_read_grant = !sweep_owed & !install_write_request & install_read_request;
  assign grant_head = !sweep_owed & !install_write_request & !install_read_request & head_ready;
  assign sweep_grant = sweep_owed | (sweep_request & !install_write_request & !install_read_request & !head_ready);

  // count slots refused to the sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_refusals <= 2'd0;
    end else if (sweep_grant) begin
      sweep_refusals <= 2'd0;
    end else if (sweep_request && sweep_refusals != 2'd3) begin
      sweep_refusals <= sweep_refusals + 2'd1;
    end
  end

  // drive the issued operation
  assign use_install = install_read_grant | install_write_grant;
  assign issue_lookup = grant_head & !head_invalidate;
  assign issue_invalidate = grant_head & head_invalidate;
  assign issue_sweep = sweep_grant;
  assign issue_install_read = install_read_grant;
  assign issue_install_write = install_write_grant;
  assign issue_ctx = use_install ? install_ctx : head_data[SREQ_CTX_LSB +: CTX_W];
  assign issue_vpn = use_install ? install_vpn : head_data[SREQ_VPN_LSB +: VPN_W];
  assign issue_set = sweep_grant ? sweep_set : issue_vpn[SET_W-1:0];
  assign issue_access = head_data[SREQ_ACCESS_LSB +: ACCESS_W];
  assign issue_port = head_data[SREQ_PORT_LSB +: PORT_W];
  assign issue_tag = head_data[SREQ_TAG_LSB +: TAG_W];
  assign issue_entry = install_entry;
  assign issue_way = install_way;
  assign issue_last = sweep_last;

  // report contexts still queued
  always_comb begin
    ctx_held = '0;
    if (input_valid) begin
      ctx_held[input_data[SREQ_CTX_LSB +: CTX_W]] = 1'b1;
    end
    for (int place = 0; place < DEPTH; place++) begin
      if (queue_valid[place]) begin
        ctx_held[queue_data[place][SREQ_CTX_LSB +: CTX_W]] = 1'b1;
      end
    end
  end

  assign busy = input_valid | (|queue_valid) | req_credit;

  // The sweep must never be refused four slots in a row. The check stays off until the reset
  // is known to be low, because the slice's reset comes through a spine register that starts unknown.
  sweep_slot_guaranteed : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    !(sweep_request && !sweep_grant
      && $past(sweep_request && !sweep_grant)
      && $past(sweep_request && !sweep_grant, 2)
      && $past(sweep_request && !sweep_grant, 3))
  );

endmodule
