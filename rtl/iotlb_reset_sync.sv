// Reset synchronizer

module iotlb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // pass the pin through in test
  // Build the bypass from kit cells, because a synthesized mux adds a consensus term that lets
  // the raw reset reach every flop even with scan_mode held low.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(scan_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n_async),
    .B1(functional_mode),
    .B2(second_stage),
    .Y(rst_n_sync)
  );

endmodule
