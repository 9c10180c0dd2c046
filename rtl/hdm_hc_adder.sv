// Han-Carlson adder

module hdm_hc_adder #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum,
  output logic             cout
);

  // Count the Kogge-Stone levels that the highest odd bit needs to reach bit 0
  function automatic int odd_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width - (width % 2)) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = odd_levels(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] g;
  logic [LEVELS:0][WIDTH-1:0] p;
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH:0]             carry;

  // Form bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;
  assign p[0] = half_sum;
  assign g[0][0] = (a[0] & b[0]) | (half_sum[0] & cin);
  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_bit
    assign g[0][bit_index] = a[bit_index] & b[bit_index];
  end

  // Merge odd bits, spans 2, 4, 8 and up
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_node
      if (bit_index % 2 == 1 && bit_index >= DISTANCE) begin : g_merge
        assign g[level][bit_index] = g[level-1][bit_index] | (p[level-1][bit_index] & g[level-1][bit_index-DISTANCE]);
        assign p[level][bit_index] = p[level-1][bit_index] & p[level-1][bit_index-DISTANCE];
      end else begin : g_pass
        assign g[level][bit_index] = g[level-1][bit_index];
        assign p[level][bit_index] = p[level-1][bit_index];
      end
    end
  end

  // Close the even bits from their odd neighbours
  assign carry[0] = cin;
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_carry
    if (bit_index % 2 == 1 || bit_index == 0) begin : g_odd
      assign carry[bit_index+1] = g[LEVELS][bit_index];
    end else begin : g_even
      assign carry[bit_index+1] = g[LEVELS][bit_index] | (p[LEVELS][bit_index] & g[LEVELS][bit_index-1]);
    end
  end

  // Form the sum
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign cout = carry[WIDTH];

endmodule
