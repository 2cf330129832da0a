// Translation port input stage

module iotlb_port_in
  import iotlb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_sync,
  input  logic               scan_en,

  input  logic               req_valid,
  output logic               req_ready,
  input  logic [REQ_W-1:0]   req_data,

  input  logic               lookup_load,
  input  logic [PASID_W-1:0] lookup_pasid,

  input  logic               open_next,
  input  logic               advance,
  output logic               stage_valid,
  output logic [REQ_W-1:0]   stage_data,
  output logic               accepted
);

  logic             ready_q;
  logic             skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic             accept;
  logic             stage_free;
  logic             skid_valid_next;
  logic             stage_clock;
  logic             skid_clock;

  assign accept = req_valid && ready_q;
  assign stage_free = !stage_valid || advance;
  assign skid_valid_next = skid_valid ? !stage_free : (accept && !stage_free);

  // The synchronizer output asserts between edges, so ready is also gated directly.
  assign req_ready = ready_q && rst_n_sync;

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      stage_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next && open_next;
      skid_valid <= skid_valid_next;
      accepted <= accept;
      if (stage_free) begin
        stage_valid <= skid_valid || accept;
      end
    end
  end

  // load the input register from the skid or the pins
  iotlb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((stage_free && (skid_valid || req_valid)) || lookup_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  // An invalidation borrows the empty register to look up its PASID.
  always_ff @(posedge stage_clock) begin
    stage_data <= skid_valid ? skid_data : req_data;
    if (lookup_load) begin
      stage_data[REQ_PASID_LSB +: PASID_W] <= lookup_pasid;
    end
  end

  // catch the pins in the skid while it is empty
  iotlb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((!skid_valid && req_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= req_data;
  end

endmodule
