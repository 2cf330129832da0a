// Slice lookup pipeline

module iotlb_slice_pipe
  import iotlb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                issue_lookup,
  input  logic                issue_invalidate,
  input  logic                issue_sweep,
  input  logic                issue_install_read,
  input  logic                issue_install_write,
  input  logic [SET_W-1:0]    issue_set,
  input  logic [CTX_W-1:0]    issue_ctx,
  input  logic [VPN_W-1:0]    issue_vpn,
  input  logic [ACCESS_W-1:0] issue_access,
  input  logic [PORT_W-1:0]   issue_port,
  input  logic [TAG_W-1:0]    issue_tag,
  input  logic [ENTRY_W-1:0]  issue_entry,
  input  logic [WAYS-1:0]     issue_way,
  input  logic                issue_last,

  input  logic [CTX_W-1:0]    install_ctx,
  input  logic [VTAG_W-1:0]   install_vtag,
  input  logic [PPN_W-1:0]    install_ppn,
  input  logic [PERM_W-1:0]   install_perm,
  input  logic [ATTR_W-1:0]   install_attr,
  input  logic [SIZE_W-1:0]   install_size,

  output logic [SET_W-1:0]    read_set,
  input  logic [WAYS-1:0]     valid_row,
  input  logic [WAYS-1:0]     victim_row,
  output logic                state_write,
  output logic [SET_W-1:0]    state_set,
  output logic [WAYS-1:0]     valid_clear,
  output logic [WAYS-1:0]     valid_set,
  output logic                lru_touch,
  output logic [WAYS-1:0]     lru_way,

  input  logic [CTX_IDS-1:0]  sweep_ids,
  input  logic                range_active,
  input  logic [CTX_W-1:0]    range_ctx,
  input  logic [VPN_W-1:0]    range_vpn,
  input  logic [SIZE_W-1:0]   range_size,
  input  logic [CTX_IDS-1:0]  flush_mask,
  output logic                pass_end,

  output logic                lookup_miss,
  output logic                page_invalidate,
  output logic [CTX_W-1:0]    miss_ctx,
  output logic [VPN_W-1:0]    miss_vpn,
  output logic [ACCESS_W-1:0] miss_access,
  output logic [PORT_W-1:0]   miss_port,
  output logic [TAG_W-1:0]    miss_tag,
  output logic                compare_valid,
  output logic [CTX_W-1:0]    compare_ctx,
  output logic [VPN_W-1:0]    compare_vpn,
  output logic [ACCESS_W-1:0] compare_access,
  output logic                victim_valid,
  output logic [WAYS-1:0]     victim_way,
  input  logic [MISSQ_ENTRIES-1:0] entry_closed,

  input  logic                answer_valid,
  input  logic [SRSP_W-1:0]   answer_data,
  output logic                answer_taken,

  output logic                response_credit_ok,
  output logic [1:0]          lookups_in_flight,

  output logic                rsp_valid,
  output logic [SRSP_W-1:0]   rsp_data,
  input  logic                rsp_credit,
  output logic                inv_done,

  output logic [CTX_IDS-1:0]  ctx_held,
  output logic                busy
);

  localparam int WORD_W = 64;
  localparam int TAG_VPN_LSB = 0;
  localparam int TAG_CTX_LSB = VTAG_W;
  localparam int TAG_SIZE_LSB = VTAG_W + CTX_W;
  localparam int TAG_USED_W = VTAG_W + CTX_W + SIZE_W;
  localparam int DATA_PERM_LSB = PPN_W;
  localparam int DATA_ATTR_LSB = PPN_W + PERM_W;
  localparam int DATA_USED_W = PPN_W + PERM_W + ATTR_W;
  localparam int CREDIT_W = $clog2(SLICE_RSP_CREDITS + 1);
  localparam logic [CREDIT_W-1:0] CREDITS = CREDIT_W'(SLICE_RSP_CREDITS);

  logic                issue_any;
  logic [WORD_W-1:0]   tag_write_word;
  logic [WORD_W-1:0]   data_write_word;
  logic [WORD_W-1:0]   tag_read [WAYS];
  logic [WORD_W-1:0]   data_read [WAYS];

  logic                e3_lookup;
  logic                e3_invalidate;
  logic                e3_sweep;
  logic                e3_install_read;
  logic                e3_install_write;
  logic                e3_any;
  logic                e3_clock;
  logic [SET_W-1:0]    e3_set;
  logic [CTX_W-1:0]    e3_ctx;
  logic [VPN_W-1:0]    e3_vpn;
  logic [ACCESS_W-1:0] e3_access;
  logic [PORT_W-1:0]   e3_port;
  logic [TAG_W-1:0]    e3_tag;
  logic [ENTRY_W-1:0]  e3_entry;
  logic [WAYS-1:0]     e3_way;
  logic                e3_last;

  logic [VTAG_W-1:0]   way_vpn [WAYS];
  logic [CTX_W-1:0]    way_ctx [WAYS];
  logic [WAYS-1:0]     way_match;
  logic [WAYS-1:0]     way_flushing;
  logic [WAYS-1:0]     way_in_range;
  logic [WAYS-1:0]     way_swept;
  logic                forward;
  logic [WAYS-1:0]     valid_now;
  logic [WAYS-1:0]     way_hit;
  logic [PPN_W-1:0]    hit_ppn;
  logic [PERM_W-1:0]   hit_perm;
  logic [ATTR_W-1:0]   hit_attr;
  logic [SIZE_W-1:0]   hit_size;

  logic                e4_lookup;
  logic                e4_invalidate;
  logic                e4_sweep;
  logic                e4_install_read;
  logic                e4_install_write;
  logic                e4_clock;
  logic [SET_W-1:0]    e4_set;
  logic [CTX_W-1:0]    e4_ctx;
  logic [VPN_W-1:0]    e4_vpn;
  logic [ACCESS_W-1:0] e4_access;
  logic [PORT_W-1:0]   e4_port;
  logic [TAG_W-1:0]    e4_tag;
  logic [ENTRY_W-1:0]  e4_entry;
  logic [WAYS-1:0]     e4_way;
  logic                e4_last;
  logic [WAYS-1:0]     e4_way_mask;
  logic [WAYS-1:0]     e4_valid_row;
  logic [WAYS-1:0]     e4_victim_row;
  logic [PPN_W-1:0]    e4_ppn;
  logic [PERM_W-1:0]   e4_perm;
  logic [ATTR_W-1:0]   e4_attr;
  logic [SIZE_W-1:0]   e4_size;

  logic                permission_ok;
  logic                lookup_hit;
  logic                install_ok;
  logic [WAYS-1:0]     invalid_ways;
  logic [WAYS-1:0]     first_invalid;

  logic [CREDIT_W-1:0] free_credits;
  logic                rsp_credit_in;
  logic                answer_go;
  logic                response_load;
  logic                response_clock;
  logic [SRSP_W-1:0]   hit_response;

  // build the install words
  assign tag_write_word = WORD_W'({install_size, install_ctx, install_vtag});
  assign data_write_word = WORD_W'({install_attr, install_perm, install_ppn});

  // read or write one set in every way
  for (genvar way = 0; way < WAYS; way++) begin : way_macros
    logic install_here;
    logic [WORD_W-TAG_USED_W-1:0] tag_unused;
    logic [WORD_W-DATA_USED_W-1:0] data_unused;

    assign install_here = issue_install_write & issue_way[way];

    iotlb_sram_256x64 u_tag (
      .clk(clk),
      .enable(issue_lookup | issue_invalidate | issue_sweep | issue_install_read | install_here),
      .write(install_here),
      .address(issue_set),
      .write_data(tag_write_word),
      .read_data(tag_read[way])
    );

    iotlb_sram_256x64 u_data (
      .clk(clk),
      .enable(issue_lookup | install_here),
      .write(install_here),
      .address(issue_set),
      .write_data(data_write_word),
      .read_data(data_read[way])
    );

    assign tag_unused = tag_read[way][WORD_W-1:TAG_USED_W];
    assign data_unused = data_read[way][WORD_W-1:DATA_USED_W];
  end

  // register the operation beside the macro address (E3)
  assign issue_any = issue_lookup | issue_invalidate | issue_sweep | issue_install_read | issue_install_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_lookup <= 1'b0;
      e3_invalidate <= 1'b0;
      e3_sweep <= 1'b0;
      e3_install_read <= 1'b0;
      e3_install_write <= 1'b0;
    end else begin
      e3_lookup <= issue_lookup;
      e3_invalidate <= issue_invalidate;
      e3_sweep <= issue_sweep;
      e3_install_read <= issue_install_read;
      e3_install_write <= issue_install_write;
    end
  end

  iotlb_clock_gate u_e3_gate (
    .clk(clk),
    .enable(issue_any | reset),
    .test_enable(scan_en),
    .gated_clk(e3_clock)
  );

  always_ff @(posedge e3_clock) begin
    e3_set <= issue_set;
    e3_ctx <= issue_ctx;
    e3_vpn <= issue_vpn;
    e3_access <= issue_access;
    e3_port <= issue_port;
    e3_tag <= issue_tag;
    e3_entry <= issue_entry;
    e3_way <= issue_way;
    e3_last <= issue_last;
  end

  assign e3_any = e3_lookup | e3_invalidate | e3_sweep | e3_install_read | e3_install_write;
  assign read_set = e3_set;

  // take the valid bits that the stage ahead writes at the next edge
  assign forward = state_write & (state_set == e3_set);

  always_comb begin
    valid_now = valid_row;
    if (forward) begin
      valid_now = (valid_row & ~valid_clear) | valid_set;
    end
  end

  // compare every way
  for (genvar way = 0; way < WAYS; way++) begin : way_compare
    assign way_vpn[way] = tag_read[way][TAG_VPN_LSB +: VTAG_W];
    assign way_ctx[way] = tag_read[way][TAG_CTX_LSB +: CTX_W];
    assign way_match[way] = (way_vpn[way] == e3_vpn[VPN_W-1:SET_W]) && (way_ctx[way] == e3_ctx);
    assign way_hit[way] = way_match[way] & valid_now[way];
    assign way_flushing[way] = sweep_ids[way_ctx[way]];

    iotlb_range_match u_range (
      .vpn({way_vpn[way], e3_set}),
      .base(range_vpn),
      .size(range_size),
      .in_range(way_in_range[way])
    );

    assign way_swept[way] = way_flushing[way] | (range_active & way_in_range[way] & (way_ctx[way] == range_ctx));
  end

  // select the hit way
  always_comb begin
    hit_ppn = '0;
    hit_perm = '0;
    hit_attr = '0;
    hit_size = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_ppn = hit_ppn | ({PPN_W{way_hit[way]}} & data_read[way][PPN_W-1:0]);
      hit_perm = hit_perm | ({PERM_W{way_hit[way]}} & data_read[way][DATA_PERM_LSB +: PERM_W]);
      hit_attr = hit_attr | ({ATTR_W{way_hit[way]}} & data_read[way][DATA_ATTR_LSB +: ATTR_W]);
      hit_size = hit_size | ({SIZE_W{way_hit[way]}} & tag_read[way][TAG_SIZE_LSB +: SIZE_W]);
    end
  end

  // register the hit (E4)
  always_ff @(posedge clk) begin
    if (reset) begin
      e4_lookup <= 1'b0;
      e4_invalidate <= 1'b0;
      e4_sweep <= 1'b0;
      e4_install_read <= 1'b0;
      e4_install_write <= 1'b0;
    end else begin
      e4_lookup <= e3_lookup;
      e4_invalidate <= e3_invalidate;
      e4_sweep <= e3_sweep;
      e4_install_read <= e3_install_read;
      e4_install_write <= e3_install_write;
    end
  end

  iotlb_clock_gate u_e4_gate (
    .clk(clk),
    .enable(e3_any | reset),
    .test_enable(scan_en),
    .gated_clk(e4_clock)
  );

  always_ff @(posedge e4_clock) begin
    e4_set <= e3_set;
    e4_ctx <= e3_ctx;
    e4_vpn <= e3_vpn;
    e4_access <= e3_access;
    e4_port <= e3_port;
    e4_tag <= e3_tag;
    e4_entry <= e3_entry;
    e4_way <= e3_way;
    e4_last <= e3_last;
    e4_way_mask <= e3_sweep ? way_swept : way_hit;
    e4_valid_row <= valid_now;
    e4_victim_row <= victim_row;
    e4_ppn <= hit_ppn;
    e4_perm <= hit_perm;
    e4_attr <= hit_attr;
    e4_size <= hit_size;
  end

  // treat a hit without the permissions as a miss
  assign permission_ok = (e4_access & ~e4_perm) == '0;
  assign lookup_hit = e4_lookup & (|e4_way_mask) & permission_ok;
  assign lookup_miss = e4_lookup & !lookup_hit;
  assign page_invalidate = e4_invalidate;
  assign miss_ctx = e4_ctx;
  assign miss_vpn = e4_vpn;
  assign miss_access = e4_access;
  assign miss_port = e4_port;
  assign miss_tag = e4_tag;

  // hand the stage 3 operation to the miss queue for its early compare
  assign compare_valid = e3_lookup | e3_invalidate;
  assign compare_ctx = e3_ctx;
  assign compare_vpn = e3_vpn;
  assign compare_access = e3_access;

  // Check the entry again as the valid bit is written, because a clear or an invalidate can
  // mark it after the install was granted. The macro word is already overwritten, so the way is cleared.
  assign install_ok = !entry_closed[e4_entry] & !flush_mask[e4_ctx];

  // update the valid and pseudo-LRU bits
  assign state_write = lookup_hit | e4_invalidate | e4_sweep | e4_install_write;
  assign state_set = e4_set;
  assign lru_touch = lookup_hit | (e4_install_write & install_ok);
  assign lru_way = e4_install_write ? e4_way : e4_way_mask;

  always_comb begin
    valid_clear = '0;
    valid_set = '0;
    if (e4_invalidate || e4_sweep) begin
      valid_clear = e4_way_mask;
    end
    if (e4_install_write) begin
      if (install_ok) begin
        valid_set = e4_way;
      end else begin
        valid_clear = e4_way;
      end
    end
  end

  // choose the install way: the copy of the page, else an invalid way, else the pseudo-LRU way
  assign invalid_ways = ~e4_valid_row;

  always_comb begin
    first_invalid = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (invalid_ways[way]) begin
        first_invalid = '0;
        first_invalid[way] = 1'b1;
      end
    end
  end

  assign victim_valid = e4_install_read;

  always_comb begin
    if (|e4_way_mask) begin
      victim_way = e4_way_mask;
    end else if (|invalid_ways) begin
      victim_way = first_invalid;
    end else begin
      victim_way = e4_victim_row;
    end
  end

  assign pass_end = e4_sweep & e4_last;

  // signal a finished page invalidate
  always_ff @(posedge clk) begin
    if (reset) begin
      inv_done <= 1'b0;
    end else begin
      inv_done <= e4_invalidate;
    end
  end

  // Keep one credit for a waiting answer, so that back-to-back lookups cannot starve the miss queue.
  // A returned credit is spent in the cycle it reaches rsp_credit_in, which is a flop, so the slot
  // arbiter path gets no deeper.
  assign response_credit_ok = (free_credits >= CREDIT_W'(2))
                            | ((free_credits == CREDIT_W'(1)) & (rsp_credit_in | !answer_valid))
                            | ((free_credits == '0) & rsp_credit_in & !answer_valid);
  assign lookups_in_flight = {1'b0, e3_lookup} + {1'b0, e4_lookup};
  assign answer_go = answer_valid & !lookup_hit & ((free_credits != '0) | rsp_credit_in);
  assign answer_taken = answer_go;

  // count landing buffer credits not reserved by a lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_credit_in <= 1'b0;
      free_credits <= CREDITS;
    end else begin
      rsp_credit_in <= rsp_credit;
      free_credits <= free_credits + CREDIT_W'(rsp_credit_in) + CREDIT_W'(lookup_miss) - CREDIT_W'(issue_lookup) - CREDIT_W'(answer_go);
    end
  end

  // load the response register (E5)
  assign hit_response = {e4_port, e4_tag, STATUS_HIT, e4_ppn, e4_perm, e4_attr, e4_size};
  assign response_load = lookup_hit | answer_go;

  iotlb_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load | reset),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp_data <= lookup_hit ? hit_response : answer_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_load;
    end
  end

  // report contexts still in the pipeline
  always_comb begin
    ctx_held = '0;
    if (e3_lookup || e3_invalidate) begin
      ctx_held[e3_ctx] = 1'b1;
    end
    if (e4_lookup || e4_invalidate) begin
      ctx_held[e4_ctx] = 1'b1;
    end
  end

  assign busy = e3_any | e4_lookup | e4_invalidate | e4_sweep | e4_install_read | e4_install_write | rsp_valid | inv_done | rsp_credit_in | (free_credits != CREDITS);

endmodule
