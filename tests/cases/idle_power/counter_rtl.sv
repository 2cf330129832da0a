// Johnson counter that never stops

module busy_counter (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  logic [3:0] state;

  always_ff @(posedge clk) begin
    state <= rst_n ? {state[2:0], ~state[3]} : '0;
  end

  assign q = state[3];

endmodule
