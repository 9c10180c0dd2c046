// Min-star operator

module hdm_minstar (
  input  logic [8:0] a,
  input  logic [8:0] b,
  output logic [8:0] y
);

  logic [8:0]        difference_low;
  logic              carry;
  logic signed [9:0] difference;
  logic [8:0]        smaller;
  logic [1:0]        correction;

  // Subtract b from a
  hdm_hc_adder #(
    .WIDTH(9)
  ) u_compare (
    .a    (a),
    .b    (~b),
    .cin  (1'b1),
    .sum  (difference_low),
    .cout (carry)
  );

  // Extend to ten bits, because a - b spans -264 to 264
  assign difference = {a[8] ^ ~b[8] ^ carry, difference_low};

  // Select the smaller operand
  assign smaller = difference[9] ? a : b;

  // Grade |a-b| on the signed difference to avoid a negation
  always_comb begin
    if (difference == 10'sd0) begin
      correction = 2'd3;
    end else if (difference >= -10'sd3 && difference <= 10'sd3) begin
      correction = 2'd2;
    end else if (difference >= -10'sd8 && difference <= 10'sd8) begin
      correction = 2'd1;
    end else begin
      correction = 2'd0;
    end
  end

  // Apply the correction
  assign y = smaller - {7'd0, correction};

endmodule
