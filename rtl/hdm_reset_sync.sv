// Compute reset synchronizer

module hdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Sample rst_n as data, because the scan flops have no asynchronous reset.
  // Assertion therefore also takes three edges to arrive.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Select the bypass with kit cells. A synthesized mux gains a consensus
  // term that joins rst_n to the reset net with test_mode at 0, and the raw
  // reset would then reach every register.
  logic test_mode_n;
  logic rst;
  logic stage3_n;

  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  INVx1_ASAP7_75t_L u_rst_inv (
    .A (rst_n),
    .Y (rst)
  );

  INVx1_ASAP7_75t_L u_stage3_inv (
    .A (stage3),
    .Y (stage3_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst),
    .B1 (test_mode_n),
    .B2 (stage3_n),
    .Y  (reset)
  );

endmodule
