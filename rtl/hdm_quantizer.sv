// Sample quantizer

module hdm_quantizer (
  input  logic [7:0] sample,
  input  logic [7:0] gain,
  output logic [3:0] bin
);

  logic signed [7:0]  sample_signed;
  logic signed [8:0]  gain_signed;
  logic signed [16:0] product;
  logic signed [8:0]  offset;

  // Scale by the gain
  assign sample_signed = sample;
  assign gain_signed = {1'b0, gain};
  assign product = sample_signed * gain_signed;

  // Floor by 256 and centre on bin 8
  assign offset = 9'(product >>> 8) + 9'sd8;

  // Clamp to the grid
  always_comb begin
    if (offset < 9'sd0) begin
      bin = 4'd0;
    end else if (offset > 9'sd15) begin
      bin = 4'd15;
    end else begin
      bin = offset[3:0];
    end
  end

endmodule
