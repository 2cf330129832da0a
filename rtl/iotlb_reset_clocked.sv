// Reset synchronizer with a clocked assertion

module iotlb_reset_clocked (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_clocked
);

  logic first_stage;
  logic second_stage;

  // The second stage has no clear, so the output falls at the first edge in reset and rises at the
  // second edge after the release, as iotlb_reset_sync's output does.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign rst_n_clocked = second_stage;

endmodule
