// Page-table walker interface

module iotlb_ptw_if
  import iotlb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_n_sync,
  input  logic                      scan_en,

  output logic                      ptw_link_req,
  input  logic                      ptw_link_ack,
  output logic                      ptw_req_valid,
  output logic [PTW_REQ_W-1:0]      ptw_req_data,
  input  logic                      ptw_req_credit,
  input  logic                      ptw_fill_valid,
  input  logic [PTW_FILL_W-1:0]     ptw_fill_data,

  input  logic [SLICES-1:0]         walk_valid,
  input  logic [SLICES*SWALK_W-1:0] walk_data,
  output logic [SLICES-1:0]         walk_credit,
  output logic [SLICES-1:0]         fill_valid,
  output logic [SFILL_W-1:0]        fill_data,

  output logic [CTX_W-1:0]          map_id,
  input  logic [PASID_W-1:0]        map_pasid,
  output logic                      link_up
);

  localparam int DEPTH = SLICE_WALK_CREDITS;
  localparam int ENTRIES = SLICES * DEPTH;

  // walk buffers, indexed slice * DEPTH + place
  logic [ENTRIES-1:0]      entry_valid;
  logic [SWALK_W-1:0]      entry_data [ENTRIES];
  logic [SLICES-1:0]       second_older;
  logic [ENTRIES-1:0]      write;
  logic [ENTRIES-1:0]      head;
  logic [ENTRIES-1:0]      take;

  // arbiter
  logic [SLICES-1:0]       requests;
  logic [SLICES-1:0]       priority_mask;
  logic [SLICES-1:0]       upper;
  logic [SLICES-1:0]       grant;
  logic                    send;
  logic [SWALK_W-1:0]      chosen;
  logic [SLICE_W-1:0]      chosen_slice;
  logic                    request_clock;
  logic                    fill_clock;

  // link and walker credits
  logic                    link_req_q;
  logic                    ack_q;
  logic                    credit_q;
  logic [4:0]              credit_count;
  logic                    fill_valid_q;
  logic [PTW_FILL_W-1:0]   fill_q;

  // register the walker pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      credit_q <= ptw_req_credit;
      fill_valid_q <= ptw_fill_valid;
    end
  end

  // Sample the acknowledge through reset too, so the link restarts only after
  // the walker has dropped the acknowledge of the earlier link.
  always_ff @(posedge clk) begin
    ack_q <= ptw_link_ack;
  end

  // capture each fill
  iotlb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (ptw_fill_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_q <= ptw_fill_data;
  end

  // raise the link request once the acknowledge is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_req_q <= 1'b0;
    end else if (!ack_q) begin
      link_req_q <= 1'b1;
    end
  end

  assign link_up = link_req_q && ack_q;

  // The synchronizer output asserts between edges, so the request falls with it.
  assign ptw_link_req = link_req_q && rst_n_sync;

  // send each fill to the slice named in its miss ID
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      fill_valid[slice] = fill_valid_q && link_up
                          && fill_q[PTW_FILL_MISS_ID_LSB + ENTRY_W +: SLICE_W] == SLICE_W'(slice);
    end
  end

  assign fill_data = fill_q[SFILL_W-1:0];

  // write each walk request into the lowest free place of its slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic taken;
      taken = 1'b0;
      for (int place = 0; place < DEPTH; place++) begin
        write[slice*DEPTH+place] = walk_valid[slice] && !taken && !entry_valid[slice*DEPTH+place];
        taken = taken || !entry_valid[slice*DEPTH+place];
      end
    end
  end

  // offer the older request of each slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic first;
      logic second;
      first = entry_valid[slice*DEPTH];
      second = entry_valid[slice*DEPTH+1];
      head[slice*DEPTH] = first && !(second && second_older[slice]);
      head[slice*DEPTH+1] = second && !(first && !second_older[slice]);
      requests[slice] = first || second;
    end
  end

  // grant one slice per cycle, round robin, while a walker credit is left
  always_comb begin
    upper = requests & priority_mask;
    if (upper != '0) begin
      grant = upper & (~upper + 1'b1);
    end else begin
      grant = requests & (~requests + 1'b1);
    end
    send = link_up && credit_count != '0 && requests != '0;
    take = '0;
    chosen = '0;
    chosen_slice = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (send && grant[entry/DEPTH] && head[entry]) begin
        take[entry] = 1'b1;
        chosen = chosen | entry_data[entry];
        chosen_slice = chosen_slice | SLICE_W'(entry / DEPTH);
      end
    end
  end

  assign map_id = chosen[SWALK_CTX_LSB +: CTX_W];

  // walk buffer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      second_older <= '0;
      walk_credit <= '0;
      priority_mask <= '0;
    end else begin
      entry_valid <= (entry_valid & ~take) | write;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (write[slice*DEPTH]) begin
          second_older[slice] <= 1'b1;
        end else if (write[slice*DEPTH+1]) begin
          second_older[slice] <= 1'b0;
        end
        walk_credit[slice] <= |take[slice*DEPTH +: DEPTH];
      end
      if (send) begin
        priority_mask <= ~(grant | (grant - 1'b1));
      end
    end
  end

  // walk buffer payload, clocked per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int SLICE = entry / DEPTH;

    logic               entry_clock;
    logic [SWALK_W-1:0] data_q;

    iotlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= walk_data[SLICE*SWALK_W +: SWALK_W];
    end

    assign entry_data[entry] = data_q;
  end

  // Count walker credits. The count restarts at zero whenever the link is down.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count - 5'(send) + 5'(credit_q);
    end
  end

  // walker request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptw_req_valid <= 1'b0;
    end else begin
      ptw_req_valid <= send;
    end
  end

  iotlb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    ptw_req_data <= {map_pasid, chosen[SWALK_VPN_LSB +: VPN_W], chosen[SWALK_ACCESS_LSB +: ACCESS_W],
                     chosen_slice, chosen[SWALK_ENTRY_LSB +: ENTRY_W]};
  end

endmodule
