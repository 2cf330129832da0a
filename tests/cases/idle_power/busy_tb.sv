// Workload whose idle window is as busy as its full-load window

`timescale 1ns/1ps

module busy_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic q;

  always #0.5 clk = ~clk;

  busy_counter dut (.clk(clk), .rst_n(rst_n), .q(q));

  // release the reset, then mark both windows
  initial begin
    #5 rst_n = 1'b1;
    #435;
    $display("FIGURE full_start_ns 20");
    $display("FIGURE full_end_ns 220");
    $display("FIGURE idle_start_ns 240");
    $display("FIGURE idle_end_ns 440");
    $finish;
  end

endmodule
