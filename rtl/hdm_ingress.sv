// Sample ingress

module hdm_ingress #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                smp_valid,
  input  logic [16*LANES-1:0] smp_data,
  input  logic [4*LANES-1:0]  smp_dec,
  input  logic [7:0]          gain_x,
  input  logic [7:0]          gain_y,
  output logic                bin_valid,
  output logic [8*LANES-1:0]  bin_addr,
  output logic [4*LANES-1:0]  bin_dec
);

  logic                port_clk;
  logic                port_valid;
  logic [16*LANES-1:0] port_data;
  logic [4*LANES-1:0]  port_dec;
  logic                bin_clk;
  logic [8*LANES-1:0]  bin_addr_next;

  // Register the port
  hdm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= smp_data;
    port_dec <= smp_dec;
  end

  // Quantize I and Q of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] gain;

    assign gain = lane < LANES / 2 ? gain_x : gain_y;

    hdm_quantizer u_quantizer_i (
      .sample (port_data[16*lane +: 8]),
      .gain   (gain),
      .bin    (bin_addr_next[8*lane+4 +: 4])
    );

    hdm_quantizer u_quantizer_q (
      .sample (port_data[16*lane+8 +: 8]),
      .gain   (gain),
      .bin    (bin_addr_next[8*lane +: 4])
    );
  end

  // Register the bin addresses
  hdm_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gclk        (bin_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= port_valid;
    end
  end

  always_ff @(posedge bin_clk) begin
    bin_addr <= bin_addr_next;
    bin_dec <= port_dec;
  end

endmodule
