// Context-ID compressor

module iotlb_ctx
  import iotlb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [PORTS-1:0]           lookup_valid,
  input  logic [PORTS*PASID_W-1:0]   lookup_pasid,
  output logic [PORTS-1:0]           lookup_done,
  output logic [PORTS-1:0]           lookup_bound,
  output logic [PORTS*CTX_W-1:0]     lookup_context,

  output logic                       bind_valid,
  output logic [CTX_W-1:0]           bind_entry,
  output logic [CTX_W-1:0]           bind_id,

  input  logic [CTX_IDS-1:0]         held_ids,
  input  logic [SLICES-1:0]          sent_valid,
  input  logic [SLICES*CTX_W-1:0]    sent_id,
  input  logic [SLICES*CTX_IDS-1:0]  flush_done,
  output logic [CTX_IDS-1:0]         flush_mask,

  input  logic                       inv_select,
  output logic                       inv_found,
  output logic [CTX_W-1:0]           inv_id,
  input  logic                       inv_remove,

  input  logic [CTX_W-1:0]           walk_id,
  output logic [PASID_W-1:0]         walk_pasid,

  output logic [5:0]                 active_count,
  output logic [5:0]                 flushing_count
);

  localparam int ENTRIES = CTX_SETS * CTX_WAYS;
  localparam int SET_BITS = $clog2(CTX_SETS);
  localparam int WAY_BITS = $clog2(CTX_WAYS);
  localparam int HOLD_CYCLES = 4;
  localparam int HOLD_COUNT = HOLD_CYCLES - 1;

  // table and ID state
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_pending;
  logic [PASID_W-1:0]    entry_pasid [ENTRIES];
  logic [CTX_W-1:0]      entry_id [ENTRIES];
  logic [CTX_W-1:0]      entry_reference [ENTRIES];
  logic [2:0]            plru [CTX_SETS];
  logic [CTX_IDS-1:0]    id_active;
  logic [CTX_IDS-1:0]    id_flushing;
  logic [CTX_IDS-1:0]    id_free;
  logic [PASID_W-1:0]    id_pasid [CTX_IDS];
  logic [1:0]            hold_count [CTX_IDS];
  logic [CTX_IDS-1:0]    done_q [SLICES];

  // lookups
  logic [PASID_W-1:0]    pasid [PORTS];
  logic [SET_BITS-1:0]   pasid_set [PORTS];
  logic [ENTRIES-1:0]    match [PORTS];
  logic [PORTS-1:0]      hit;
  logic [PORTS-1:0]      pending_hit;
  logic [CTX_W-1:0]      hit_context [PORTS];
  logic [PORTS-1:0]      looking;

  // victims
  logic [WAY_BITS-1:0]   victim_way [CTX_SETS];
  logic [CTX_SETS-1:0]   set_open;
  logic [CTX_SETS-1:0]   victim_active;
  logic [CTX_W-1:0]      victim_id [CTX_SETS];

  // allocation
  logic [PORTS-1:0]      miss;
  logic [PORTS-1:0]      miss_q;
  logic                  last_alloc_valid;
  logic [PASID_W-1:0]    last_alloc_pasid;
  logic [PORTS-1:0]      candidate;
  logic [PORTS-1:0]      alloc_mask;
  logic [PORTS-1:0]      alloc_upper;
  logic [PORTS-1:0]      alloc_winner;
  logic                  alloc_fire;
  logic [SET_BITS-1:0]   alloc_set;
  logic [CTX_W-1:0]      alloc_entry;
  logic [PASID_W-1:0]    alloc_pasid;
  logic [ENTRIES-1:0]    alloc_select;
  logic                  evict;
  logic [CTX_W-1:0]      evict_id;
  logic                  evict_q;
  logic [CTX_W-1:0]      evict_id_q;
  logic [ENTRIES-1:0]    touched;
  logic [ENTRIES-1:0]    touched_q;

  // binding
  logic [ENTRIES-1:0]    pending;
  logic [ENTRIES-1:0]    in_flight;
  logic [ENTRIES-1:0]    waiting;
  logic [ENTRIES-1:0]    bind_mask;
  logic [ENTRIES-1:0]    bind_upper;
  logic                  upper_any;
  logic [ENTRIES-1:0]    upper_below;
  logic [ENTRIES-1:0]    pending_below;
  logic [ENTRIES-1:0]    pick_above;
  logic [CTX_IDS-1:0]    free_below;
  logic [ENTRIES-1:0]    pick_entry;
  logic [CTX_IDS-1:0]    pick_id;
  logic                  pick_fire;
  logic                  pick_valid;
  logic [ENTRIES-1:0]    pick_entry_q;
  logic [CTX_IDS-1:0]    pick_id_q;
  logic [ENTRIES-1:0]    commit_entry;
  logic [CTX_IDS-1:0]    commit_ids;
  logic [CTX_W-1:0]      commit_entry_index;
  logic [CTX_W-1:0]      commit_id;
  logic [PASID_W-1:0]    commit_pasid;

  // invalidation
  logic [ENTRIES-1:0]    inv_match;
  logic                  removing;
  logic [ENTRIES-1:0]    removed;

  // release
  logic [CTX_IDS-1:0]    all_done;
  logic [CTX_IDS-1:0]    none_done;
  logic [SLICES-1:0]     sent_valid_q;
  logic [CTX_W-1:0]      sent_id_q [SLICES];
  logic [CTX_IDS-1:0]    sent_hit;
  logic [CTX_IDS-1:0]    hold_busy;
  logic [CTX_IDS-1:0]    release_id;
  logic [CTX_IDS-1:0]    retire_id;
  logic [5:0]            active_total;
  logic [5:0]            flushing_total;

  // flag every bit that has a set bit below it
  function automatic logic [ENTRIES-1:0] bits_below(input logic [ENTRIES-1:0] bits);
    logic [CTX_SETS-1:0] set_any;
    logic [CTX_SETS-1:0] set_below;
    set_any = '0;
    for (int set = 0; set < CTX_SETS; set++) begin
      set_any[set] = |bits[set*CTX_WAYS +: CTX_WAYS];
    end
    set_below = '0;
    for (int set = 1; set < CTX_SETS; set++) begin
      set_below[set] = set_below[set-1] | set_any[set-1];
    end
    for (int set = 0; set < CTX_SETS; set++) begin
      for (int way = 0; way < CTX_WAYS; way++) begin
        bits_below[set*CTX_WAYS + way] = set_below[set];
        for (int lower = 0; lower < way; lower++) begin
          bits_below[set*CTX_WAYS + way] = bits_below[set*CTX_WAYS + way] | bits[set*CTX_WAYS + lower];
        end
      end
    end
  endfunction

  // Port 0 also looks up the PASID of an invalidation, which its input register
  // holds once every port has drained.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      pasid[port] = lookup_pasid[port*PASID_W +: PASID_W];
      pasid_set[port] = ctx_set_of(pasid[port]);
    end
    looking = lookup_valid;
    if (inv_select) begin
      looking[0] = 1'b0;
    end
  end

  // name each entry by its ID, or by its own index while it waits for one
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_reference[entry] = entry_pending[entry] ? CTX_W'(entry) : entry_id[entry];
    end
  end

  // Compare every entry, not only the set, to keep the hash off the match path.
  // A PASID is only ever entered in its own set, so the result is the same.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      hit_context[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[port][entry] = entry_valid[entry] && entry_pasid[entry] == pasid[port];
        if (match[port][entry]) begin
          hit_context[port] = hit_context[port] | entry_reference[entry];
        end
      end
      hit[port] = |match[port];
      pending_hit[port] = |(match[port] & entry_pending);
    end
  end

  // choose a victim in every set from the flops
  always_comb begin
    for (int set = 0; set < CTX_SETS; set++) begin
      logic [CTX_WAYS-1:0] empty;
      logic [CTX_WAYS-1:0] evictable;
      logic                side;
      logic                leaf;
      logic [1:0]          pair;
      empty = ~entry_valid[set*CTX_WAYS +: CTX_WAYS];
      evictable = ~entry_pending[set*CTX_WAYS +: CTX_WAYS];
      side = plru[set][0];
      pair = side ? evictable[3:2] : evictable[1:0];
      if (pair == 2'b00) begin
        side = !side;
      end
      leaf = side ? plru[set][2] : plru[set][1];
      pair = side ? evictable[3:2] : evictable[1:0];
      if (!pair[leaf]) begin
        leaf = !leaf;
      end
      if (empty[0]) begin
        victim_way[set] = 2'd0;
      end else if (empty[1]) begin
        victim_way[set] = 2'd1;
      end else if (empty[2]) begin
        victim_way[set] = 2'd2;
      end else if (empty[3]) begin
        victim_way[set] = 2'd3;
      end else begin
        victim_way[set] = {side, leaf};
      end
      set_open[set] = |empty || |evictable;
      victim_active[set] = !(|empty);
      victim_id[set] = entry_id[set*CTX_WAYS + int'(victim_way[set])];
    end
  end

  // Allocate for a port that missed in the cycle before, which keeps the match
  // off this path. Only the allocation of that cycle can have added its PASID.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      miss[port] = looking[port] && !hit[port];
      candidate[port] = miss_q[port] && looking[port] && set_open[pasid_set[port]]
                        && !(last_alloc_valid && pasid[port] == last_alloc_pasid);
    end
    alloc_upper = candidate & alloc_mask;
    alloc_winner = (alloc_upper != '0) ? (alloc_upper & (~alloc_upper + 1'b1)) : (candidate & (~candidate + 1'b1));
    alloc_fire = |candidate;
    alloc_set = '0;
    alloc_pasid = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (alloc_winner[port]) begin
        alloc_set = alloc_set | pasid_set[port];
        alloc_pasid = alloc_pasid | pasid[port];
      end
    end
    alloc_entry = {alloc_set, victim_way[alloc_set]};
    evict = alloc_fire && victim_active[alloc_set];
    evict_id = victim_id[alloc_set];
    alloc_select = alloc_fire ? (ENTRIES'(1) << alloc_entry) : '0;
  end

  // A port that misses holds its request for one cycle and then finds the new
  // pending entry, which keeps the allocation off the path to the window.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      lookup_done[port] = looking[port] && hit[port];
      lookup_bound[port] = !pending_hit[port];
      lookup_context[port*CTX_W +: CTX_W] = hit_context[port];
    end
  end

  // mark the ways used this cycle
  always_comb begin
    touched = alloc_select;
    for (int port = 0; port < PORTS; port++) begin
      if (looking[port]) begin
        touched = touched | match[port];
      end
    end
  end

  // Pick one waiting entry and one free ID per cycle, and bind them on the next
  // edge. The pair in flight is left out of the next pick.
  always_comb begin
    pending = entry_valid & entry_pending;
    in_flight = pick_valid ? pick_entry_q : '0;
    waiting = pending & ~in_flight;
    id_free = ~(id_active | id_flushing | (pick_valid ? pick_id_q : '0));
    pick_fire = |waiting && |id_free;
  end

  // The entry in flight always lies below the round-robin mask, so only the
  // unmasked pick needs to leave it out. The picks and the next mask come from
  // ORs of the bits below, by set and then across sets, to avoid the carry
  // chains of an increment and a decrement on this loop.
  always_comb begin
    bind_upper = pending & bind_mask;
    upper_any = |bind_upper;
    upper_below = bits_below(bind_upper);
    pending_below = bits_below(pending);
    free_below = bits_below(id_free);
    pick_entry = upper_any ? (bind_upper & ~upper_below) : (pending & ~pending_below & ~in_flight);
    pick_above = upper_any ? upper_below : pending_below;
    pick_id = id_free & ~free_below;
  end

  // bind the picked pair
  always_comb begin
    commit_entry = pick_valid ? pick_entry_q : '0;
    commit_ids = pick_valid ? pick_id_q : '0;
    commit_entry_index = '0;
    commit_id = '0;
    commit_pasid = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_entry_q[entry]) begin
        commit_entry_index = commit_entry_index | CTX_W'(entry);
        commit_pasid = commit_pasid | entry_pasid[entry];
      end
    end
    for (int id = 0; id < CTX_IDS; id++) begin
      if (pick_id_q[id]) begin
        commit_id = commit_id | CTX_W'(id);
      end
    end
  end

  // remove the entry of an invalidated PASID
  assign removing = inv_remove && inv_found;
  assign removed = removing ? inv_match : '0;

  // Hold an ID for HOLD_CYCLES cycles after a request carrying it leaves for a
  // slice, so that a done report sampled after its arrival has reached the top.
  // The registered send counts for the first of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid_q <= '0;
    end else begin
      sent_valid_q <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      sent_id_q[slice] <= sent_id[slice*CTX_W +: CTX_W];
    end
  end

  // release a flushing ID once every slice is done and nothing at the top holds it
  always_comb begin
    all_done = '1;
    none_done = '1;
    for (int slice = 0; slice < SLICES; slice++) begin
      all_done = all_done & done_q[slice];
      none_done = none_done & ~done_q[slice];
    end
    sent_hit = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (sent_valid_q[slice]) begin
        sent_hit[sent_id_q[slice]] = 1'b1;
      end
    end
    for (int id = 0; id < CTX_IDS; id++) begin
      hold_busy[id] = sent_hit[id] || hold_count[id] != '0;
    end
    release_id = id_flushing & flush_mask & all_done & ~held_ids & ~hold_busy;
    retire_id = '0;
    if (evict_q) begin
      retire_id[evict_id_q] = 1'b1;
    end
    if (removing) begin
      retire_id[inv_id] = 1'b1;
    end
  end

  // table control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (removed[entry]) begin
          entry_valid[entry] <= 1'b0;
        end else if (alloc_select[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_pending[entry] <= 1'b1;
        end else if (commit_entry[entry]) begin
          entry_pending[entry] <= 1'b0;
        end
      end
    end
  end

  // table data, clocked per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                pasid_clock;
    logic                id_clock;
    logic [PASID_W-1:0]  pasid_q;
    logic [CTX_W-1:0]    id_q;

    iotlb_clock_gate u_pasid_gate (
      .clk         (clk),
      .enable      (alloc_select[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pasid_clock)
    );

    iotlb_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (commit_entry[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (id_clock)
    );

    always_ff @(posedge pasid_clock) begin
      pasid_q <= alloc_pasid;
    end

    always_ff @(posedge id_clock) begin
      id_q <= commit_id;
    end

    assign entry_pasid[entry] = pasid_q;
    assign entry_id[entry] = id_q;
  end

  // Update the pseudo-LRU trees one edge late, to keep them off the match path.
  // A victim chosen in between is still a fair choice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched_q <= '0;
      for (int set = 0; set < CTX_SETS; set++) begin
        plru[set] <= '0;
      end
    end else begin
      touched_q <= touched;
      for (int set = 0; set < CTX_SETS; set++) begin
        logic [CTX_WAYS-1:0] ways;
        ways = touched_q[set*CTX_WAYS +: CTX_WAYS];
        if (|ways[1:0] != |ways[3:2]) begin
          plru[set][0] <= |ways[1:0];
        end
        if (ways[0] != ways[1]) begin
          plru[set][1] <= ways[0];
        end
        if (ways[2] != ways[3]) begin
          plru[set][2] <= ways[2];
        end
      end
    end
  end

  // ID states, flush mask and release holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_active <= '0;
      id_flushing <= '0;
      flush_mask <= '0;
      for (int id = 0; id < CTX_IDS; id++) begin
        hold_count[id] <= '0;
      end
    end else begin
      id_active <= (id_active & ~retire_id) | commit_ids;
      id_flushing <= (id_flushing & ~release_id) | retire_id;
      flush_mask <= id_flushing & ~release_id & (flush_mask | none_done);
      for (int id = 0; id < CTX_IDS; id++) begin
        if (sent_hit[id]) begin
          hold_count[id] <= 2'(HOLD_COUNT);
        end else if (hold_busy[id]) begin
          hold_count[id] <= hold_count[id] - 1'b1;
        end
      end
    end
  end

  // ID to PASID map for the walker, clocked per ID
  for (genvar id = 0; id < CTX_IDS; id++) begin : g_map
    logic               map_clock;
    logic [PASID_W-1:0] map_q;

    iotlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_ids[id] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clock)
    );

    always_ff @(posedge map_clock) begin
      map_q <= commit_pasid;
    end

    assign id_pasid[id] = map_q;
  end

  assign walk_pasid = id_pasid[walk_id];

  // An evicted ID turns to flushing one edge after its entry is rewritten, to
  // keep the lookup off the ID state. Nothing can bind it in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_q <= 1'b0;
      miss_q <= '0;
      last_alloc_valid <= 1'b0;
    end else begin
      evict_q <= evict;
      miss_q <= miss;
      last_alloc_valid <= alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    evict_id_q <= evict_id;
    last_alloc_pasid <= alloc_pasid;
  end

  // announce each binding to the waiting requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_valid <= 1'b0;
      pick_valid <= 1'b0;
      bind_mask <= '0;
      alloc_mask <= '0;
    end else begin
      bind_valid <= pick_valid;
      pick_valid <= pick_fire;
      if (pick_fire) begin
        bind_mask <= pick_above;
      end
      if (alloc_fire) begin
        alloc_mask <= ~(alloc_winner | (alloc_winner - 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    bind_entry <= commit_entry_index;
    bind_id <= commit_id;
    pick_entry_q <= pick_entry;
    pick_id_q <= pick_id;
  end

  // register the slice done reports and the invalidation match
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      done_q[slice] <= flush_done[slice*CTX_IDS +: CTX_IDS];
    end
    inv_match <= match[0] & ~entry_pending;
    inv_id <= hit_context[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_found <= 1'b0;
    end else begin
      inv_found <= inv_select && hit[0] && !pending_hit[0] && !removing;
    end
  end

  // count IDs for the status register
  always_comb begin
    active_total = '0;
    flushing_total = '0;
    for (int id = 0; id < CTX_IDS; id++) begin
      active_total = active_total + 6'(id_active[id]);
      flushing_total = flushing_total + 6'(id_flushing[id]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count <= '0;
      flushing_count <= '0;
    end else begin
      active_count <= active_total;
      flushing_count <= flushing_total;
    end
  end

  // A slice clears its sweep state for an ID only while it sees the mask low, so a mask bit
  // that rises must have been low for the four cycles before.
  for (genvar id = 0; id < CTX_IDS; id++) begin : g_mask_low
    mask_low_before_flush : assert property (
      @(posedge clk) disable iff (!rst_n)
      flush_mask[id] && !$past(flush_mask[id]) |-> !$past(flush_mask[id], 2) && !$past(flush_mask[id], 3) && !$past(flush_mask[id], 4)
    );
  end

endmodule
