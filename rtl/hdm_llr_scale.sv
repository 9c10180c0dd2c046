// LLR scaling

module hdm_llr_scale (
  input  logic [8:0] m0,
  input  logic [8:0] m1,
  input  logic [1:0] shift,
  input  logic       table_valid,
  output logic [5:0] llr
);

  logic signed [9:0] difference;
  logic              negative;
  logic signed [9:0] bias;
  logic signed [9:0] biased;
  logic signed [9:0] scaled;
  logic [5:0]        saturated;

  // Form M1 - M0
  assign difference = {m1[8], m1} - {m0[8], m0};
  assign negative = difference[9];

  // Round half away from zero with one add and an arithmetic shift. A negative
  // value gets one less than half an LSB, so its magnitude rounds up at the half.
  always_comb begin
    case (shift)
      2'd1: bias = negative ? 10'sd0 : 10'sd1;
      2'd2: bias = negative ? 10'sd1 : 10'sd2;
      2'd3: bias = negative ? 10'sd3 : 10'sd4;
      default: bias = 10'sd0;
    endcase
  end

  assign biased = difference + bias;
  assign scaled = biased >>> shift;

  // Saturate to -31..31
  always_comb begin
    if (scaled > 10'sd31) begin
      saturated = 6'd31;
    end else if (scaled < -10'sd31) begin
      saturated = 6'b100001;
    end else begin
      saturated = scaled[5:0];
    end
  end

  // Zero the LLR of a sample that read an invalid table
  assign llr = table_valid ? saturated : 6'd0;

endmodule
