// Slice miss queue

module iotlb_missq
  import iotlb_pkg::*;
#(
  localparam int FREE_W = $clog2(MISSQ_ENTRIES + 1)
)
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     lookup_miss,
  input  logic                     page_invalidate,
  input  logic [CTX_W-1:0]         miss_ctx,
  input  logic [VPN_W-1:0]         miss_vpn,
  input  logic [ACCESS_W-1:0]      miss_access,
  input  logic [PORT_W-1:0]        miss_port,
  input  logic [TAG_W-1:0]         miss_tag,
  output logic [FREE_W-1:0]        free_count,

  input  logic                     compare_valid,
  input  logic [CTX_W-1:0]         compare_ctx,
  input  logic [VPN_W-1:0]         compare_vpn,
  input  logic [ACCESS_W-1:0]      compare_access,

  output logic                     walk_valid,
  output logic [SWALK_W-1:0]       walk_data,
  input  logic                     walk_credit,

  input  logic                     fill_valid,
  input  logic [SFILL_W-1:0]       fill_data,

  output logic                     install_read_request,
  output logic                     install_write_request,
  input  logic                     install_read_grant,
  input  logic                     install_write_grant,
  output logic [ENTRY_W-1:0]       install_entry,
  output logic [CTX_W-1:0]         install_ctx,
  output logic [VPN_W-1:0]         install_vpn,
  output logic [PPN_W-1:0]         install_ppn,
  output logic [PERM_W-1:0]        install_perm,
  output logic [ATTR_W-1:0]        install_attr,
  output logic [SIZE_W-1:0]        install_size,
  output logic [WAYS-1:0]          install_way,
  input  logic                     victim_valid,
  input  logic [WAYS-1:0]          victim_way,
  output logic [MISSQ_ENTRIES-1:0] entry_closed,

  output logic                     answer_valid,
  output logic [SRSP_W-1:0]        answer_data,
  input  logic                     answer_taken,

  input  logic [CTX_IDS-1:0]       flush_mask,
  input  logic                     clear_all,
  input  logic                     range_active,
  input  logic [CTX_W-1:0]         range_ctx,
  input  logic [VPN_W-1:0]         range_vpn,
  input  logic [SIZE_W-1:0]        range_size,

  output logic [CTX_IDS-1:0]       ctx_held,
  output logic                     busy
);

  localparam int ENTRIES = MISSQ_ENTRIES;
  localparam int PAYLOAD_W = SFILL_W - ENTRY_W;
  localparam int WINDOW = 3;
  localparam logic [1:0] WALK_CREDITS = 2'(SLICE_WALK_CREDITS);

  typedef enum logic [1:0] {
    INSTALL_IDLE,
    INSTALL_READ,
    INSTALL_WAIT,
    INSTALL_WRITE
  } install_state_t;

  // entry state
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_walked;
  logic [ENTRIES-1:0]  entry_filled;
  logic [ENTRIES-1:0]  entry_answered;
  logic [ENTRIES-1:0]  entry_installed;
  logic [1:0]          entry_window [ENTRIES];

  // entry request and fill payload
  logic [ENTRIES-1:0]  entry_merged;
  logic [ENTRY_W-1:0]  entry_primary [ENTRIES];
  logic [PORT_W-1:0]   entry_port [ENTRIES];
  logic [TAG_W-1:0]    entry_tag [ENTRIES];
  logic [CTX_W-1:0]    entry_ctx [ENTRIES];
  logic [VPN_W-1:0]    entry_vpn [ENTRIES];
  logic [ACCESS_W-1:0] entry_access [ENTRIES];
  logic [PAYLOAD_W-1:0] entry_payload [ENTRIES];

  logic                 fill_pending;
  logic                 fill_clock;
  logic [SFILL_W-1:0]   fill_word;
  logic [ENTRY_W-1:0]   fill_entry;
  logic [PAYLOAD_W-1:0] fill_payload;
  logic                 fill_accept;
  logic [ENTRIES-1:0]   fill_capture;

  logic                 compare_clock;
  logic                 allocated_page_equal;
  logic                 allocated_access_equal;
  logic [ENTRIES-1:0]   page_equal_next;
  logic [ENTRIES-1:0]   access_equal_next;
  logic [ENTRIES-1:0]   page_equal;
  logic [ENTRIES-1:0]   access_equal;
  logic [ENTRIES-1:0]   page_match;
  logic [ENTRIES-1:0]   merge_match;
  logic [ENTRIES-1:0]   range_match;
  logic [ENTRIES-1:0]   mark;
  logic [ENTRIES-1:0]   free_entries;
  logic [ENTRIES-1:0]   allocate;
  logic                 merging;
  logic [ENTRY_W-1:0]   merge_primary;
  logic                 primary_filled;
  logic [PAYLOAD_W-1:0] primary_payload;
  logic [PAYLOAD_W-1:0] new_payload;
  logic                 new_filled;

  logic [ENTRIES-1:0]   answer_waiting;
  logic [ENTRIES-1:0]   answer_select;
  logic [ENTRY_W-1:0]   answer_last;
  logic [ENTRY_W-1:0]   answer_index;
  logic [PAYLOAD_W-1:0] answer_payload;
  logic                 answer_fault;
  logic [SRSP_W-1:0]    answer_word;
  logic                 answer_load;
  logic                 answer_clock;
  logic [ENTRY_W-1:0]   answer_entry;
  logic [ENTRIES-1:0]   answer_staged;

  logic [ENTRIES-1:0]   walk_waiting;
  logic [ENTRIES-1:0]   walk_select;
  logic [ENTRY_W-1:0]   walk_last;
  logic [ENTRY_W-1:0]   walk_index;
  logic                 walk_send;
  logic                 walk_clock;
  logic [1:0]           walk_credits;
  logic                 walk_credit_in;

  install_state_t       install_state;
  logic [ENTRY_W-1:0]   install_entry_q;
  logic [WAYS-1:0]      install_way_q;
  logic                 install_allowed;
  logic [ENTRIES-1:0]   entry_fault;
  logic [ENTRIES-1:0]   install_pending;
  logic [ENTRIES-1:0]   install_first;
  logic [ENTRY_W-1:0]   install_next;
  logic [ENTRIES-1:0]   install_finish;
  logic [ENTRIES-1:0]   install_skip;
  logic [ENTRIES-1:0]   retire;
  logic [PAYLOAD_W-2:0] install_payload;

  // pick the lowest request
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    return request & (~request + ENTRIES'(1));
  endfunction

  // pick the first request after the last one served
  function automatic logic [ENTRIES-1:0] round_robin(input logic [ENTRIES-1:0] request, input logic [ENTRY_W-1:0] last);
    logic [ENTRIES-1:0] later;
    later = request & ~((ENTRIES'(2) << last) - ENTRIES'(1));
    return (later != '0) ? lowest(later) : lowest(request);
  endfunction

  // turn a one-hot entry into its number
  function automatic logic [ENTRY_W-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (one_hot[entry]) begin
        index = index | ENTRY_W'(entry);
      end
    end
    return index;
  endfunction

  // capture the fill pins
  iotlb_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid | reset),
    .test_enable(scan_en),
    .gated_clk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_word <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= fill_valid;
    end
  end

  assign fill_entry = fill_word[SFILL_ENTRY_LSB +: ENTRY_W];
  assign fill_payload = fill_word[PAYLOAD_W-1:0];

  // Accept a fill only for a walk still outstanding, which drops fills for entries lost in a reset.
  // Entries merged into the walk take the same payload.
  assign fill_accept = fill_pending & entry_valid[fill_entry] & !entry_merged[fill_entry] & entry_walked[fill_entry] & !entry_filled[fill_entry];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_capture[entry] = fill_accept & ((fill_entry == ENTRY_W'(entry)) | (entry_valid[entry] & entry_merged[entry] & !entry_filled[entry] & (entry_primary[entry] == fill_entry)));
    end
  end

  // Compare the stage 3 operation with every entry a cycle early, so the stage 4 merge starts from flops.
  // An entry that the stage 4 miss allocates at this edge is compared with that miss instead.
  assign allocated_page_equal = (miss_ctx == compare_ctx) & (miss_vpn == compare_vpn);
  assign allocated_access_equal = miss_access == compare_access;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_compare_early
    assign page_equal_next[entry] = allocate[entry] ? allocated_page_equal : (entry_ctx[entry] == compare_ctx) & (entry_vpn[entry] == compare_vpn);
    assign access_equal_next[entry] = allocate[entry] ? allocated_access_equal : entry_access[entry] == compare_access;
  end

  iotlb_clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_valid | reset),
    .test_enable(scan_en),
    .gated_clk(compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    page_equal <= page_equal_next;
    access_equal <= access_equal_next;
  end

  // match the stage 4 operation and the active range with every entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_compare
    logic in_range;

    iotlb_range_match u_range (
      .vpn(entry_vpn[entry]),
      .base(range_vpn),
      .size(range_size),
      .in_range(in_range)
    );

    assign page_match[entry] = entry_valid[entry] & page_equal[entry];
    assign merge_match[entry] = page_match[entry] & !entry_merged[entry] & !entry_closed[entry] & access_equal[entry];
    assign range_match[entry] = range_active & entry_valid[entry] & (entry_ctx[entry] == range_ctx) & in_range;
  end

  // close entries to merging and installing
  assign mark = ({ENTRIES{clear_all}} & entry_valid) | ({ENTRIES{page_invalidate}} & page_match) | range_match;

  // allocate the lowest free entry for a miss, merged when an open walk has the same page and access
  assign free_entries = ~entry_valid;
  assign allocate = lookup_miss ? lowest(free_entries) : '0;
  assign merging = |merge_match;
  assign merge_primary = encode(merge_match);
  assign primary_filled = |(merge_match & entry_filled);

  always_comb begin
    primary_payload = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      primary_payload = primary_payload | ({PAYLOAD_W{merge_match[entry]}} & entry_payload[entry]);
    end
  end

  assign new_payload = (fill_accept && fill_entry == merge_primary) ? fill_payload : primary_payload;
  assign new_filled = merging & (primary_filled | (fill_accept & (fill_entry == merge_primary)));

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_store
    logic request_clock;
    logic payload_clock;

    iotlb_clock_gate u_request_gate (
      .clk(clk),
      .enable(allocate[entry] | reset),
      .test_enable(scan_en),
      .gated_clk(request_clock)
    );

    iotlb_clock_gate u_payload_gate (
      .clk(clk),
      .enable(allocate[entry] | fill_capture[entry] | reset),
      .test_enable(scan_en),
      .gated_clk(payload_clock)
    );

    logic                 merged_q;
    logic [ENTRY_W-1:0]   primary_q;
    logic [PORT_W-1:0]    port_q;
    logic [TAG_W-1:0]     tag_q;
    logic [CTX_W-1:0]     ctx_q;
    logic [VPN_W-1:0]     vpn_q;
    logic [ACCESS_W-1:0]  access_q;
    logic [PAYLOAD_W-1:0] payload_q;

    always_ff @(posedge request_clock) begin
      merged_q <= merging;
      primary_q <= merge_primary;
      port_q <= miss_port;
      tag_q <= miss_tag;
      ctx_q <= miss_ctx;
      vpn_q <= miss_vpn;
      access_q <= miss_access;
    end

    always_ff @(posedge payload_clock) begin
      payload_q <= allocate[entry] ? new_payload : fill_payload;
    end

    assign entry_merged[entry] = merged_q;
    assign entry_primary[entry] = primary_q;
    assign entry_port[entry] = port_q;
    assign entry_tag[entry] = tag_q;
    assign entry_ctx[entry] = ctx_q;
    assign entry_vpn[entry] = vpn_q;
    assign entry_access[entry] = access_q;
    assign entry_payload[entry] = payload_q;
  end

  // choose the next filled entry to answer
  assign answer_waiting = entry_valid & entry_filled & ~entry_answered;
  assign answer_select = round_robin(answer_waiting, answer_last);
  assign answer_index = encode(answer_select);
  assign answer_payload = entry_payload[answer_index];
  assign answer_fault = answer_payload[SFILL_FAULT_BIT];

  always_comb begin
    answer_word = '0;
    answer_word[SRSP_PORT_LSB +: PORT_W] = entry_port[answer_index];
    answer_word[RSP_TAG_LSB +: TAG_W] = entry_tag[answer_index];
    if (answer_fault) begin
      answer_word[RSP_STATUS_LSB +: STATUS_W] = STATUS_FAULT;
    end else begin
      answer_word[RSP_STATUS_LSB +: STATUS_W] = STATUS_FILL;
      answer_word[RSP_SIZE_LSB +: PPN_W + PERM_W + ATTR_W + SIZE_W] = answer_payload[PPN_W + PERM_W + ATTR_W + SIZE_W - 1:0];
    end
  end

  // Stage the answer a cycle ahead so that the response register sees only flops from this side.
  // The entry counts as answered once staged, and it is not retired while its answer is held here.
  assign answer_load = (|answer_waiting) & (!answer_valid | answer_taken);

  iotlb_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_load | reset),
    .test_enable(scan_en),
    .gated_clk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_data <= answer_word;
    answer_entry <= answer_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
    end else if (answer_taken) begin
      answer_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      answer_staged[entry] = answer_valid & (answer_entry == ENTRY_W'(entry));
    end
  end

  // send walks while credits last
  assign walk_waiting = entry_valid & ~entry_merged & ~entry_walked;
  assign walk_select = round_robin(walk_waiting, walk_last);
  assign walk_index = encode(walk_select);
  assign walk_send = (|walk_waiting) & (walk_credits != 2'd0);

  iotlb_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_send | reset),
    .test_enable(scan_en),
    .gated_clk(walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    walk_data <= {entry_ctx[walk_index], entry_vpn[walk_index], entry_access[walk_index], walk_index};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
      walk_credit_in <= 1'b0;
      walk_credits <= WALK_CREDITS;
    end else begin
      walk_valid <= walk_send;
      walk_credit_in <= walk_credit;
      walk_credits <= walk_credits + {1'b0, walk_credit_in} - {1'b0, walk_send};
    end
  end

  // remember the last entries served
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_last <= '0;
      walk_last <= '0;
    end else begin
      if (answer_load) begin
        answer_last <= answer_index;
      end
      if (walk_send) begin
        walk_last <= walk_index;
      end
    end
  end

  // read the fault bit of every fill
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_fault[entry] = entry_payload[entry][SFILL_FAULT_BIT];
    end
  end

  // install one filled entry at a time: read the set, then write the chosen way
  assign install_pending = entry_valid & ~entry_merged & entry_filled & ~entry_fault & ~entry_closed & ~entry_installed;
  assign install_first = round_robin(install_pending, install_entry_q);
  assign install_next = encode(install_first);
  assign install_read_request = install_state == INSTALL_READ;
  assign install_write_request = (install_state == INSTALL_WRITE) & install_allowed;
  assign install_entry = install_entry_q;
  assign install_way = install_way_q;
  assign install_ctx = entry_ctx[install_entry_q];
  assign install_vpn = entry_vpn[install_entry_q];
  assign install_payload = entry_payload[install_entry_q][PAYLOAD_W-2:0];
  assign install_ppn = install_payload[PTW_FILL_PPN_LSB +: PPN_W];
  assign install_perm = install_payload[PTW_FILL_PERM_LSB +: PERM_W];
  assign install_attr = install_payload[PTW_FILL_ATTR_LSB +: ATTR_W];
  assign install_size = install_payload[PTW_FILL_SIZE_LSB +: SIZE_W];

  always_ff @(posedge clk) begin
    if (reset) begin
      install_state <= INSTALL_IDLE;
    end else begin
      case (install_state)
        INSTALL_IDLE: begin
          if (|install_pending) begin
            install_state <= INSTALL_READ;
          end
        end
        INSTALL_READ: begin
          if (install_read_grant) begin
            install_state <= INSTALL_WAIT;
          end
        end
        INSTALL_WAIT: begin
          if (victim_valid) begin
            install_state <= INSTALL_WRITE;
          end
        end
        default: begin
          if (install_write_grant || !install_allowed) begin
            install_state <= INSTALL_IDLE;
          end
        end
      endcase
    end
  end

  // take the next pending entry after the last one installed
  always_ff @(posedge clk) begin
    if (reset) begin
      install_entry_q <= '0;
    end else if (install_state == INSTALL_IDLE && (|install_pending)) begin
      install_entry_q <= install_next;
    end
  end

  // Decide before the write request whether the entry may still be installed. A mark that lands
  // after this point is caught when the valid bit is written.
  always_ff @(posedge clk) begin
    if (victim_valid) begin
      install_way_q <= victim_way;
      install_allowed <= !entry_closed[install_entry_q] & !flush_mask[install_ctx];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      install_finish[entry] = (install_state == INSTALL_WRITE) & (install_write_grant | !install_allowed) & (install_entry_q == ENTRY_W'(entry));
    end
  end

  // finish faulted or closed entries without installing them, unless the install is already under way
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      install_skip[entry] = entry_valid[entry] & !entry_merged[entry] & entry_filled[entry] & !entry_installed[entry]
                          & (entry_fault[entry] | entry_closed[entry])
                          & !((install_state != INSTALL_IDLE) & (install_entry_q == ENTRY_W'(entry)));
    end
  end

  // Retire a written entry only after its merge window, so that a lookup that read the set just
  // before the write joins it instead of walking the page again.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      retire[entry] = entry_valid[entry] & entry_answered[entry] & !answer_staged[entry] & (entry_merged[entry] | (entry_installed[entry] & (entry_window[entry] == 2'd0)));
    end
  end

  // update the entry state
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_state
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
        entry_walked[entry] <= 1'b0;
        entry_filled[entry] <= 1'b0;
        entry_closed[entry] <= 1'b0;
        entry_answered[entry] <= 1'b0;
        entry_installed[entry] <= 1'b0;
        entry_window[entry] <= 2'd0;
      end else if (allocate[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_walked[entry] <= 1'b0;
        entry_filled[entry] <= new_filled;
        entry_closed[entry] <= clear_all;
        entry_answered[entry] <= 1'b0;
        entry_installed[entry] <= 1'b0;
        entry_window[entry] <= 2'd0;
      end else begin
        if (retire[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (walk_send && walk_select[entry]) begin
          entry_walked[entry] <= 1'b1;
        end
        if (fill_capture[entry]) begin
          entry_filled[entry] <= 1'b1;
        end
        if (mark[entry]) begin
          entry_closed[entry] <= 1'b1;
        end
        if (answer_load && answer_select[entry]) begin
          entry_answered[entry] <= 1'b1;
        end
        if (install_finish[entry] || install_skip[entry]) begin
          entry_installed[entry] <= 1'b1;
        end
        if (install_finish[entry] && install_write_grant) begin
          entry_window[entry] <= 2'(WINDOW);
        end else if (entry_window[entry] != 2'd0) begin
          entry_window[entry] <= entry_window[entry] - 2'd1;
        end
      end
    end
  end

  // count free entries
  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + FREE_W'(free_entries[entry]);
    end
  end

  // report contexts still waiting
  always_comb begin
    ctx_held = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry]) begin
        ctx_held[entry_ctx[entry]] = 1'b1;
      end
    end
  end

  assign busy = (|entry_valid) | fill_pending | walk_valid | walk_credit_in | (walk_credits != WALK_CREDITS) | (install_state != INSTALL_IDLE);

endmodule
