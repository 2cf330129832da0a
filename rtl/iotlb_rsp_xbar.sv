// Landing buffers and response crossbar

module iotlb_rsp_xbar
  import iotlb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [SLICES-1:0]        slice_rsp_valid,
  input  logic [SLICES*SRSP_W-1:0] slice_rsp_data,
  output logic [SLICES-1:0]        slice_rsp_credit,

  output logic [PORTS-1:0]         rsp_valid,
  output logic [PORTS*RSP_W-1:0]   rsp_data,
  input  logic [PORTS-1:0]         rsp_ready,

  output logic [PORTS-1:0]         delivered
);

  localparam int DEPTH = SLICE_RSP_CREDITS;
  localparam int ENTRIES = SLICES * DEPTH;
  localparam int SEQ_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // landing entries, indexed slice * DEPTH + place
  logic [ENTRIES-1:0]     entry_valid;
  logic [PORT_W-1:0]      entry_port [ENTRIES];
  logic [SEQ_W-1:0]       entry_sequence [ENTRIES];
  logic [RSP_W-1:0]       entry_word [ENTRIES];
  logic [ENTRIES-1:0]     write;

  // arrival order per port
  logic [PORT_W-1:0]      arriving_port [SLICES];
  logic [SEQ_W-1:0]       arriving_sequence [SLICES];
  logic [SEQ_W-1:0]       next_arrival [PORTS];
  logic [SEQ_W-1:0]       next_delivery [PORTS];
  logic [SLICES-1:0]      arriving [PORTS];
  logic [3:0]             arrivals [PORTS];
  logic [2:0]             earlier [SLICES];

  // delivery
  logic [ENTRIES-1:0]     head;
  logic [ENTRIES-1:0]     take;
  logic [ENTRIES-1:0]     head_of [PORTS];
  logic [PORTS-1:0]       port_free;
  logic [PORTS-1:0]       port_load;
  logic [RSP_W-1:0]       port_word [PORTS];
  logic [PORTS-1:0]       head_in [SLICES];

  // credits owed to each slice
  logic [COUNT_W-1:0]     owed_base [SLICES];
  logic [PORTS-1:0]       left_on_ready [SLICES];
  logic [COUNT_W-1:0]     credit_owed [SLICES];
  logic [COUNT_W-1:0]     credit_early [SLICES];
  logic [PORTS-1:0]       leaving_on_ready [SLICES];

  // write each arriving response into the lowest free place of its slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic taken;
      taken = 1'b0;
      for (int place = 0; place < DEPTH; place++) begin
        write[slice*DEPTH+place] = slice_rsp_valid[slice] && !taken && !entry_valid[slice*DEPTH+place];
        taken = taken || !entry_valid[slice*DEPTH+place];
      end
    end
  end

  // Number the responses of each port as they land. Responses that land on one
  // edge are numbered in slice order.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      arriving_port[slice] = slice_rsp_data[slice*SRSP_W + SRSP_PORT_LSB +: PORT_W];
      for (int port = 0; port < PORTS; port++) begin
        arriving[port][slice] = slice_rsp_valid[slice] && arriving_port[slice] == PORT_W'(port);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      arrivals[port] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        arrivals[port] = arrivals[port] + 4'(arriving[port][slice]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      earlier[slice] = '0;
      for (int other = 0; other < slice; other++) begin
        earlier[slice] = earlier[slice] + 3'(arriving[arriving_port[slice]][other]);
      end
      arriving_sequence[slice] = next_arrival[arriving_port[slice]] + SEQ_W'(earlier[slice]);
    end
  end

  // The oldest entry of a port carries the next number to deliver.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head[entry] = entry_valid[entry] && entry_sequence[entry] == next_delivery[entry_port[entry]];
    end
  end

  // Move the head of each port into the output register when it is empty or being read.
  always_comb begin
    take = '0;
    for (int port = 0; port < PORTS; port++) begin
      port_free[port] = !rsp_valid[port] || rsp_ready[port];
      port_word[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_of[port][entry] = head[entry] && entry_port[entry] == PORT_W'(port);
        if (head_of[port][entry]) begin
          port_word[port] = port_word[port] | entry_word[entry];
        end
      end
      port_load[port] = |head_of[port];
      if (port_free[port]) begin
        take = take | head_of[port];
      end
    end
  end

  // Two ports can empty places of one slice on the same edge, but the slice
  // takes one credit per cycle, so the rest wait in a count. A place that
  // leaves on its port's ready is kept as a bit and added to the count a cycle
  // later, so that the late ready pins reach only the credit pulse and these
  // bits. The base holds all ones, for minus one, while the bits alone make up
  // the count.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        head_in[slice][port] = |head_of[port][slice*DEPTH +: DEPTH];
        leaving_on_ready[slice][port] = head_in[slice][port] && rsp_valid[port] && rsp_ready[port];
      end
      credit_owed[slice] = owed_base[slice];
      for (int port = 0; port < PORTS; port++) begin
        credit_owed[slice] = credit_owed[slice] + COUNT_W'(left_on_ready[slice][port]);
      end
      credit_early[slice] = credit_owed[slice];
      for (int port = 0; port < PORTS; port++) begin
        credit_early[slice] = credit_early[slice] + COUNT_W'(head_in[slice][port] && !rsp_valid[port]);
      end
    end
  end

  // landing control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      slice_rsp_credit <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        owed_base[slice] <= '0;
        left_on_ready[slice] <= '0;
      end
      for (int port = 0; port < PORTS; port++) begin
        next_arrival[port] <= '0;
        next_delivery[port] <= '0;
      end
    end else begin
      entry_valid <= (entry_valid & ~take) | write;
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_rsp_credit[slice] <= credit_early[slice] != '0 || leaving_on_ready[slice] != '0;
        left_on_ready[slice] <= leaving_on_ready[slice];
        if (credit_early[slice] != '0) begin
          owed_base[slice] <= credit_early[slice] - COUNT_W'(1);
        end else begin
          owed_base[slice] <= (leaving_on_ready[slice] != '0) ? '1 : '0;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        next_arrival[port] <= next_arrival[port] + SEQ_W'(arrivals[port]);
        if (port_free[port] && port_load[port]) begin
          next_delivery[port] <= next_delivery[port] + 1'b1;
        end
      end
    end
  end

  // landing payload, clocked per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int SLICE = entry / DEPTH;

    logic              entry_clock;
    logic [PORT_W-1:0] port_q;
    logic [SEQ_W-1:0]  sequence_q;
    logic [RSP_W-1:0]  word_q;

    iotlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      port_q <= arriving_port[SLICE];
      sequence_q <= arriving_sequence[SLICE];
      word_q <= slice_rsp_data[SLICE*SRSP_W +: RSP_W];
    end

    assign entry_port[entry] = port_q;
    assign entry_sequence[entry] = sequence_q;
    assign entry_word[entry] = word_q;
  end

  // port output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      delivered <= '0;
    end else begin
      delivered <= rsp_valid & rsp_ready;
      for (int port = 0; port < PORTS; port++) begin
        if (port_free[port]) begin
          rsp_valid[port] <= port_load[port];
        end
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic output_clock;

    iotlb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((port_free[port] && port_load[port]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    logic [RSP_W-1:0] data_q;

    always_ff @(posedge output_clock) begin
      data_q <= port_word[port];
    end

    assign rsp_data[port*RSP_W +: RSP_W] = data_q;
  end

endmodule
