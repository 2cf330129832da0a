// Translation cache slice

module iotlb_slice
  import iotlb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         req_valid,
  input  logic [SREQ_W-1:0]            req_data,
  output logic                         req_credit,

  output logic                         rsp_valid,
  output logic [SRSP_W-1:0]            rsp_data,
  input  logic                         rsp_credit,

  output logic                         walk_valid,
  output logic [SWALK_W-1:0]           walk_data,
  input  logic                         walk_credit,

  input  logic                         fill_valid,
  input  logic [SFILL_W-1:0]           fill_data,

  input  logic                         clear_req,
  output logic                         clear_ack,

  input  logic                         range_req,
  input  logic [CTX_W-1:0]             range_ctx,
  input  logic [VPN_W-1:0]             range_vpn,
  input  logic [SIZE_W-1:0]            range_size,
  output logic                         range_ack,

  input  logic [CTX_IDS-1:0]           flush_mask,
  output logic [CTX_IDS-1:0]           flush_done,

  output logic                         inv_done
);

  localparam int FREE_W = $clog2(MISSQ_ENTRIES + 1);

  logic                slice_clock;
  logic                reset;
  logic                work_present;

  logic                in_busy;
  logic                pipe_busy;
  logic                missq_busy;
  logic                sweep_busy;
  logic [CTX_IDS-1:0]  in_held;
  logic [CTX_IDS-1:0]  pipe_held;
  logic [CTX_IDS-1:0]  missq_held;

  logic                sweep_request;
  logic [SET_W-1:0]    sweep_set;
  logic                sweep_last;
  logic                sweep_grant;
  logic                pass_end;
  logic                clear_all;
  logic [CTX_IDS-1:0]  flush_mask_seen;
  logic [CTX_IDS-1:0]  sweep_ids;
  logic                range_active;
  logic [CTX_W-1:0]    range_ctx_seen;
  logic [VPN_W-1:0]    range_vpn_seen;
  logic [SIZE_W-1:0]   range_size_seen;

  logic                install_read_request;
  logic                install_write_request;
  logic                install_read_grant;
  logic                install_write_grant;
  logic [ENTRY_W-1:0]  install_entry;
  logic [CTX_W-1:0]    install_ctx;
  logic [VPN_W-1:0]    install_vpn;
  logic [PPN_W-1:0]    install_ppn;
  logic [PERM_W-1:0]   install_perm;
  logic [ATTR_W-1:0]   install_attr;
  logic [SIZE_W-1:0]   install_size;
  logic [WAYS-1:0]     install_way;
  logic                victim_valid;
  logic [WAYS-1:0]     victim_way;
  logic [MISSQ_ENTRIES-1:0] entry_closed;

  logic                response_credit_ok;
  logic [FREE_W-1:0]   missq_free;
  logic [1:0]          lookups_in_flight;

  logic                issue_lookup;
  logic                issue_invalidate;
  logic                issue_sweep;
  logic                issue_install_read;
  logic                issue_install_write;
  logic [SET_W-1:0]    issue_set;
  logic [CTX_W-1:0]    issue_ctx;
  logic [VPN_W-1:0]    issue_vpn;
  logic [ACCESS_W-1:0] issue_access;
  logic [PORT_W-1:0]   issue_port;
  logic [TAG_W-1:0]    issue_tag;
  logic [ENTRY_W-1:0]  issue_entry;
  logic [WAYS-1:0]     issue_way;
  logic                issue_last;

  logic [SET_W-1:0]    read_set;
  logic [WAYS-1:0]     valid_row;
  logic [WAYS-1:0]     victim_row;
  logic                state_write;
  logic [SET_W-1:0]    state_set;
  logic [WAYS-1:0]     valid_clear;
  logic [WAYS-1:0]     valid_set;
  logic                lru_touch;
  logic [WAYS-1:0]     lru_way;

  logic                lookup_miss;
  logic                page_invalidate;
  logic [CTX_W-1:0]    miss_ctx;
  logic [VPN_W-1:0]    miss_vpn;
  logic [ACCESS_W-1:0] miss_access;
  logic [PORT_W-1:0]   miss_port;
  logic [TAG_W-1:0]    miss_tag;
  logic                compare_valid;
  logic [CTX_W-1:0]    compare_ctx;
  logic [VPN_W-1:0]    compare_vpn;
  logic [ACCESS_W-1:0] compare_access;

  logic                answer_valid;
  logic [SRSP_W-1:0]   answer_data;
  logic                answer_taken;

  logic [SLICE_SCAN_CHAINS-1:0] scan_unused;

  // Run the slice clock only while there is work. Commands from the top are levels or carry
  // a valid, credits still out at the top count as work, and reset holds the gate open.
  assign work_present = !rst_n | reset
                      | req_valid | fill_valid | rsp_credit | walk_credit
                      | (clear_req ^ clear_ack) | (range_req ^ range_ack) | (|(flush_mask ^ flush_done))
                      | in_busy | pipe_busy | missq_busy | sweep_busy;

  iotlb_clock_gate u_root_gate (
    .clk(clk),
    .enable(work_present),
    .test_enable(scan_en),
    .gated_clk(slice_clock)
  );

  // register the reset from the spine
  always_ff @(posedge slice_clock) begin
    reset <= !rst_n;
  end

  // stitch the scan chains in layout
  assign scan_out = '0;
  assign scan_unused = scan_in;

  iotlb_slice_in u_in (
    .clk(slice_clock),
    .reset(reset),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .sweep_request(sweep_request),
    .sweep_set(sweep_set),
    .sweep_last(sweep_last),
    .sweep_grant(sweep_grant),
    .install_read_request(install_read_request),
    .install_write_request(install_write_request),
    .install_entry(install_entry),
    .install_ctx(install_ctx),
    .install_vpn(install_vpn),
    .install_way(install_way),
    .install_read_grant(install_read_grant),
    .install_write_grant(install_write_grant),
    .response_credit_ok(response_credit_ok),
    .missq_free(missq_free),
    .lookups_in_flight(lookups_in_flight),
    .issue_lookup(issue_lookup),
    .issue_invalidate(issue_invalidate),
    .issue_sweep(issue_sweep),
    .issue_install_read(issue_install_read),
    .issue_install_write(issue_install_write),
    .issue_set(issue_set),
    .issue_ctx(issue_ctx),
    .issue_vpn(issue_vpn),
    .issue_access(issue_access),
    .issue_port(issue_port),
    .issue_tag(issue_tag),
    .issue_entry(issue_entry),
    .issue_way(issue_way),
    .issue_last(issue_last),
    .ctx_held(in_held),
    .busy(in_busy)
  );

  iotlb_slice_pipe u_pipe (
    .clk(slice_clock),
    .reset(reset),
    .scan_en(scan_en),
    .issue_lookup(issue_lookup),
    .issue_invalidate(issue_invalidate),
    .issue_sweep(issue_sweep),
    .issue_install_read(issue_install_read),
    .issue_install_write(issue_install_write),
    .issue_set(issue_set),
    .issue_ctx(issue_ctx),
    .issue_vpn(issue_vpn),
    .issue_access(issue_access),
    .issue_port(issue_port),
    .issue_tag(issue_tag),
    .issue_entry(issue_entry),
    .issue_way(issue_way),
    .issue_last(issue_last),
    .install_ctx(install_ctx),
    .install_vtag(install_vpn[VPN_W-1:SET_W]),
    .install_ppn(install_ppn),
    .install_perm(install_perm),
    .install_attr(install_attr),
    .install_size(install_size),
    .read_set(read_set),
    .valid_row(valid_row),
    .victim_row(victim_row),
    .state_write(state_write),
    .state_set(state_set),
    .valid_clear(valid_clear),
    .valid_set(valid_set),
    .lru_touch(lru_touch),
    .lru_way(lru_way),
    .sweep_ids(sweep_ids),
    .range_active(range_active),
    .range_ctx(range_ctx_seen),
    .range_vpn(range_vpn_seen),
    .range_size(range_size_seen),
    .flush_mask(flush_mask_seen),
    .pass_end(pass_end),
    .lookup_miss(lookup_miss),
    .page_invalidate(page_invalidate),
    .miss_ctx(miss_ctx),
    .miss_vpn(miss_vpn),
    .miss_access(miss_access),
    .miss_port(miss_port),
    .miss_tag(miss_tag),
    .compare_valid(compare_valid),
    .compare_ctx(compare_ctx),
    .compare_vpn(compare_vpn),
    .compare_access(compare_access),
    .victim_valid(victim_valid),
    .victim_way(victim_way),
    .entry_closed(entry_closed),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_taken(answer_taken),
    .response_credit_ok(response_credit_ok),
    .lookups_in_flight(lookups_in_flight),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .inv_done(inv_done),
    .ctx_held(pipe_held),
    .busy(pipe_busy)
  );

  iotlb_slice_state u_state (
    .clk(slice_clock),
    .reset(reset),
    .scan_en(scan_en),
    .read_set(read_set),
    .valid_row(valid_row),
    .victim_row(victim_row),
    .write_enable(state_write),
    .write_set(state_set),
    .valid_clear(valid_clear),
    .valid_set(valid_set),
    .lru_touch(lru_touch),
    .lru_way(lru_way),
    .clear_all(clear_all)
  );

  iotlb_missq u_missq (
    .clk(slice_clock),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_miss(lookup_miss),
    .page_invalidate(page_invalidate),
    .miss_ctx(miss_ctx),
    .miss_vpn(miss_vpn),
    .miss_access(miss_access),
    .miss_port(miss_port),
    .miss_tag(miss_tag),
    .free_count(missq_free),
    .compare_valid(compare_valid),
    .compare_ctx(compare_ctx),
    .compare_vpn(compare_vpn),
    .compare_access(compare_access),
    .walk_valid(walk_valid),
    .walk_data(walk_data),
    .walk_credit(walk_credit),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .install_read_request(install_read_request),
    .install_write_request(install_write_request),
    .install_read_grant(install_read_grant),
    .install_write_grant(install_write_grant),
    .install_entry(install_entry),
    .install_ctx(install_ctx),
    .install_vpn(install_vpn),
    .install_ppn(install_ppn),
    .install_perm(install_perm),
    .install_attr(install_attr),
    .install_size(install_size),
    .install_way(install_way),
    .victim_valid(victim_valid),
    .victim_way(victim_way),
    .entry_closed(entry_closed),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_taken(answer_taken),
    .flush_mask(flush_mask_seen),
    .clear_all(clear_all),
    .range_active(range_active),
    .range_ctx(range_ctx_seen),
    .range_vpn(range_vpn_seen),
    .range_size(range_size_seen),
    .ctx_held(missq_held),
    .busy(missq_busy)
  );

  iotlb_sweep u_sweep (
    .clk(slice_clock),
    .reset(reset),
    .scan_en(scan_en),
    .flush_mask(flush_mask),
    .flush_done(flush_done),
    .ctx_held(in_held | pipe_held | missq_held),
    .range_req(range_req),
    .range_ctx(range_ctx),
    .range_vpn(range_vpn),
    .range_size(range_size),
    .range_ack(range_ack),
    .clear_req(clear_req),
    .clear_ack(clear_ack),
    .clear_all(clear_all),
    .sweep_request(sweep_request),
    .sweep_set(sweep_set),
    .sweep_last(sweep_last),
    .sweep_grant(sweep_grant),
    .pass_end(pass_end),
    .flush_mask_seen(flush_mask_seen),
    .sweep_ids(sweep_ids),
    .range_active(range_active),
    .range_ctx_seen(range_ctx_seen),
    .range_vpn_seen(range_vpn_seen),
    .range_size_seen(range_size_seen),
    .busy(sweep_busy)
  );

endmodule
