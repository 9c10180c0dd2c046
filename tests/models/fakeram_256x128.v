// SRAM model for the four-state checks

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] memory [0:255];
  integer word;

  // Read the old word. The output is unknown after a cycle without ce_in,
  // so that an idle read which reaches the logic shows up as X.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) rd_out <= memory[addr_in];
    else rd_out <= 128'bx;
  end

  // Write, corrupting what an unknown control could have written
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) memory[word] <= 128'bx;
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= 128'bx;
      end
    end
  end
endmodule
