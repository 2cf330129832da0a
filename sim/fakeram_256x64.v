// SRAM macro model, 256 words of 64 bits

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:255];
  integer word;

  // write the whole word, read the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 64'bx;
        rd_out <= 64'bx;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
