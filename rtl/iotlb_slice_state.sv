// Slice valid and pseudo-LRU bits

module iotlb_slice_state
  import iotlb_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [SET_W-1:0]   read_set,
  output logic [WAYS-1:0]    valid_row,
  output logic [WAYS-1:0]    victim_row,

  input  logic               write_enable,
  input  logic [SET_W-1:0]   write_set,
  input  logic [WAYS-1:0]    valid_clear,
  input  logic [WAYS-1:0]    valid_set,
  input  logic               lru_touch,
  input  logic [WAYS-1:0]    lru_way,
  input  logic               clear_all
);

  // The tree is a heap of WAYS - 1 nodes whose leaves are the ways, so it also works for 3 and 5 ways.
  // A node bit of 0 points the victim search to its left child.
  localparam int NODES = WAYS - 1;

  // list the ways below one side of every node
  function automatic logic [NODES*WAYS-1:0] tree_side(input logic right_side);
    logic [NODES*WAYS-1:0] ways;
    int heap;
    int parent;
    ways = '0;
    for (int way = 0; way < WAYS; way++) begin
      heap = way + NODES;
      for (int level = 0; level < WAYS; level++) begin
        if (heap > 0) begin
          parent = (heap - 1) / 2;
          if ((heap == 2 * parent + 2) == right_side) begin
            ways[parent * WAYS + way] = 1'b1;
          end
          heap = parent;
        end
      end
    end
    return ways;
  endfunction

  localparam logic [NODES*WAYS-1:0] LEFT_WAYS = tree_side(1'b0);
  localparam logic [NODES*WAYS-1:0] RIGHT_WAYS = tree_side(1'b1);

  logic [WAYS-1:0]  valid_rows [SETS];
  logic [NODES-1:0] lru_rows [SETS];
  logic [NODES-1:0] lru_row;
  logic [NODES-1:0] lru_mask;
  logic [NODES-1:0] lru_value;
  logic             wipe;

  // read the set in the lookup stage
  assign valid_row = valid_rows[read_set];
  assign lru_row = lru_rows[read_set];

  // follow the node bits down to the victim way
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      victim_row[way] = 1'b1;
      for (int node = 0; node < NODES; node++) begin
        if (LEFT_WAYS[node * WAYS + way]) begin
          victim_row[way] = victim_row[way] & !lru_row[node];
        end
        if (RIGHT_WAYS[node * WAYS + way]) begin
          victim_row[way] = victim_row[way] & lru_row[node];
        end
      end
    end
  end

  // point every node on the touched path away from the way
  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      lru_mask[node] = lru_touch & (|(lru_way & (LEFT_WAYS[node * WAYS +: WAYS] | RIGHT_WAYS[node * WAYS +: WAYS])));
      lru_value[node] = |(lru_way & LEFT_WAYS[node * WAYS +: WAYS]);
    end
  end

  // clear everything on reset or invalidate-all
  assign wipe = clear_all | reset;

  for (genvar set_index = 0; set_index < SETS; set_index++) begin : set_row
    logic             set_clock;
    logic [WAYS-1:0]  valid_bits;
    logic [NODES-1:0] lru_bits;

    iotlb_clock_gate u_gate (
      .clk(clk),
      .enable((write_enable & (write_set == SET_W'(set_index))) | wipe),
      .test_enable(scan_en),
      .gated_clk(set_clock)
    );

    always_ff @(posedge set_clock) begin
      if (wipe) begin
        valid_bits <= '0;
        lru_bits <= '0;
      end else begin
        valid_bits <= (valid_bits & ~valid_clear) | valid_set;
        lru_bits <= (lru_bits & ~lru_mask) | (lru_value & lru_mask);
      end
    end

    assign valid_rows[set_index] = valid_bits;
    assign lru_rows[set_index] = lru_bits;
  end

endmodule
