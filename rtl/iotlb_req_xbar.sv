// Issue windows and request crossbar

module iotlb_req_xbar
  import iotlb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [PORTS-1:0]         stage_valid,
  input  logic [PORTS*REQ_W-1:0]   stage_data,
  input  logic [PORTS-1:0]         lookup_done,
  input  logic [PORTS-1:0]         lookup_bound,
  input  logic [PORTS*CTX_W-1:0]   lookup_context,
  output logic [PORTS-1:0]         advance,

  input  logic                     bind_valid,
  input  logic [CTX_W-1:0]         bind_entry,
  input  logic [CTX_W-1:0]         bind_id,

  input  logic                     op_valid,
  input  logic [SLICE_W-1:0]       op_slice,
  input  logic [CTX_W-1:0]         op_context,
  input  logic [VPN_W-1:0]         op_vpn,
  output logic                     op_sent,

  output logic [SLICES-1:0]        slice_req_valid,
  output logic [SLICES*SREQ_W-1:0] slice_req_data,
  input  logic [SLICES-1:0]        slice_req_credit,

  output logic [CTX_IDS-1:0]       held_ids
);

  localparam int DEPTH = 2;
  localparam int ENTRIES = PORTS * DEPTH;
  localparam int SOURCES = PORTS + 1;
  localparam int OP_SOURCE = PORTS;
  localparam int CREDIT_W = $clog2(SLICE_REQ_CREDITS + 1);

  // window entries, indexed port * DEPTH + place
  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_bound;
  logic [PORTS-1:0]       second_older;
  logic [CTX_W-1:0]       entry_context [ENTRIES];
  logic [SLICE_W-1:0]     entry_slice [ENTRIES];
  logic [TAG_W-1:0]       entry_tag [ENTRIES];
  logic [ACCESS_W-1:0]    entry_access [ENTRIES];
  logic [VPN_W-1:0]       entry_vpn [ENTRIES];
  logic [ENTRIES-1:0]     entry_clock;

  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     load;
  logic [ENTRIES-1:0]     fill;
  logic [ENTRIES-1:0]     resolve;
  logic [ENTRIES-1:0]     leave;
  logic [SREQ_W-1:0]      entry_word [ENTRIES];
  logic [SREQ_W-1:0]      op_word;

  // incoming requests
  logic [TAG_W-1:0]       stage_tag [PORTS];
  logic [ACCESS_W-1:0]    stage_access [PORTS];
  logic [VPN_W-1:0]       stage_vpn [PORTS];
  logic [SLICE_W-1:0]     stage_slice [PORTS];

  // arbitration per slice
  logic [CREDIT_W-1:0]    credit_count [SLICES];
  logic [SLICES-1:0]      credit_q;
  logic [SOURCES-1:0]     requests [SLICES];
  logic [SOURCES-1:0]     priority_mask [SLICES];
  logic [SOURCES-1:0]     upper [SLICES];
  logic [SOURCES-1:0]     grant [SLICES];
  logic [ENTRIES-1:0]     entry_grant [SLICES];

  // split the stage bus
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      stage_tag[port] = stage_data[port*REQ_W + REQ_TAG_LSB +: TAG_W];
      stage_access[port] = stage_data[port*REQ_W + REQ_ACCESS_LSB +: ACCESS_W];
      stage_vpn[port] = stage_data[port*REQ_W + REQ_VPN_LSB +: VPN_W];
      stage_slice[port] = slice_of(stage_vpn[port]);
    end
  end

  // An entry may leave when its ID is known and no older entry of its port with a known ID waits
  // for the same slice. An older entry still waiting for its ID never blocks, because the ID it
  // waits for can be one that only the younger entry's departure lets the top release.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int place = 0; place < DEPTH; place++) begin
        logic other_older;
        other_older = (place == 0) ? second_older[port] : !second_older[port];
        eligible[port*DEPTH+place] = entry_valid[port*DEPTH+place] && entry_bound[port*DEPTH+place]
                                     && !(entry_valid[port*DEPTH+1-place] && entry_bound[port*DEPTH+1-place]
                                          && other_older
                                          && entry_slice[port*DEPTH+1-place] == entry_slice[port*DEPTH+place]);
      end
    end
  end

  // build the slice request words
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_word[entry] = {SREQ_OP_LOOKUP, PORT_W'(entry / DEPTH), entry_tag[entry], entry_access[entry],
                           entry_context[entry], entry_vpn[entry]};
    end
    op_word = {SREQ_OP_INVALIDATE, PORT_W'(0), TAG_W'(0), ACCESS_W'(0), op_context, op_vpn};
  end

  // gather the requests for each slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        requests[slice][port] = 1'b0;
        for (int place = 0; place < DEPTH; place++) begin
          if (eligible[port*DEPTH+place] && entry_slice[port*DEPTH+place] == SLICE_W'(slice)) begin
            requests[slice][port] = 1'b1;
          end
        end
      end
      requests[slice][OP_SOURCE] = op_valid && op_slice == SLICE_W'(slice);

      // A registered credit is spent at once. credit_q is a flop, so the grant path gets no deeper.
      if (credit_count[slice] == '0 && !credit_q[slice]) begin
        requests[slice] = '0;
      end
    end
  end

  // grant one source per slice, round robin
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      upper[slice] = requests[slice] & priority_mask[slice];
      if (upper[slice] != '0) begin
        grant[slice] = upper[slice] & (~upper[slice] + 1'b1);
      end else begin
        grant[slice] = requests[slice] & (~requests[slice] + 1'b1);
      end
    end
  end

  // steer the granted entry to its slice
  always_comb begin
    leave = '0;
    op_sent = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [SREQ_W-1:0] word;
      word = grant[slice][OP_SOURCE] ? op_word : '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_grant[slice][entry] = grant[slice][entry/DEPTH] && eligible[entry]
                                    && entry_slice[entry] == SLICE_W'(slice);
        if (entry_grant[slice][entry]) begin
          word = word | entry_word[entry];
        end
      end
      leave = leave | entry_grant[slice];
      op_sent = op_sent || grant[slice][OP_SOURCE];
      slice_req_valid[slice] = |grant[slice];
      slice_req_data[slice*SREQ_W +: SREQ_W] = word;
    end
  end

  // Take the next request into a free place, or one that empties now. The place
  // is written whenever a request waits, and becomes valid only with its ID,
  // which keeps the lookup off the clock gate enables.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic first_free;
      logic second_free;
      first_free = !entry_valid[port*DEPTH] || leave[port*DEPTH];
      second_free = !entry_valid[port*DEPTH+1] || leave[port*DEPTH+1];
      fill[port*DEPTH] = stage_valid[port] && first_free;
      fill[port*DEPTH+1] = stage_valid[port] && !first_free && second_free;
      advance[port] = lookup_done[port] && (fill[port*DEPTH] || fill[port*DEPTH+1]);
      load[port*DEPTH] = lookup_done[port] && fill[port*DEPTH];
      load[port*DEPTH+1] = lookup_done[port] && fill[port*DEPTH+1];
    end
  end

  // pick up the ID of a waiting entry when the compressor binds it
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      resolve[entry] = entry_valid[entry] && !entry_bound[entry] && bind_valid
                       && entry_context[entry] == bind_entry;
    end
  end

  // window control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bound <= '0;
      second_older <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (load[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_bound[entry] <= lookup_bound[entry/DEPTH];
        end else if (leave[entry]) begin
          entry_valid[entry] <= 1'b0;
        end else if (resolve[entry]) begin
          entry_bound[entry] <= 1'b1;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (load[port*DEPTH]) begin
          second_older[port] <= 1'b1;
        end else if (load[port*DEPTH+1]) begin
          second_older[port] <= 1'b0;
        end
      end
    end
  end

  // window payload, clocked per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int PORT = entry / DEPTH;

    logic [CTX_W-1:0]    context_q;
    logic [SLICE_W-1:0]  slice_q;
    logic [TAG_W-1:0]    tag_q;
    logic [ACCESS_W-1:0] access_q;
    logic [VPN_W-1:0]    vpn_q;

    iotlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[entry] || resolve[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      if (fill[entry]) begin
        context_q <= lookup_context[PORT*CTX_W +: CTX_W];
        slice_q <= stage_slice[PORT];
        tag_q <= stage_tag[PORT];
        access_q <= stage_access[PORT];
        vpn_q <= stage_vpn[PORT];
      end else begin
        context_q <= bind_id;
      end
    end

    assign entry_context[entry] = context_q;
    assign entry_slice[entry] = slice_q;
    assign entry_tag[entry] = tag_q;
    assign entry_access[entry] = access_q;
    assign entry_vpn[entry] = vpn_q;
  end

  // slice credits and arbiter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        credit_count[slice] <= CREDIT_W'(SLICE_REQ_CREDITS);
        priority_mask[slice] <= '0;
      end
    end else begin
      credit_q <= slice_req_credit;
      for (int slice = 0; slice < SLICES; slice++) begin
        credit_count[slice] <= credit_count[slice] - CREDIT_W'(slice_req_valid[slice]) + CREDIT_W'(credit_q[slice]);
        if (slice_req_valid[slice]) begin
          priority_mask[slice] <= ~(grant[slice] | (grant[slice] - 1'b1));
        end
      end
    end
  end

  // IDs held in the windows and by a waiting invalidate
  always_comb begin
    held_ids = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_bound[entry]) begin
        held_ids[entry_context[entry]] = 1'b1;
      end
    end
    if (op_valid) begin
      held_ids[op_context] = 1'b1;
    end
  end

endmodule
