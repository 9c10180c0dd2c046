// Demapper lane

module hdm_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  input  logic         table_valid,
  input  logic [1:0]   shift,
  input  logic         bld_we,
  input  logic [7:0]   bld_addr,
  input  logic [127:0] bld_wdata,
  input  logic         mem_en,
  input  logic         mem_we,
  input  logic [7:0]   mem_addr,
  input  logic [127:0] mem_wdata,
  output logic [127:0] mem_rdata,
  output logic         llr_valid,
  output logic [23:0]  llr
);

  logic            sram_ce;
  logic            sram_we;
  logic [7:0]      sram_addr;
  logic [127:0]    sram_wdata;
  logic [127:0]    sram_rdata;
  logic            valid2;
  logic            valid3;
  logic            valid4;
  logic            valid5;
  logic            valid6;
  logic            table_valid2;
  logic            table_valid3;
  logic            table_valid4;
  logic            table_valid5;
  logic            table_valid6;
  logic            word_clk;
  logic [127:0]    word;
  logic [3:0][8:0] m0;
  logic [3:0][8:0] m1;
  logic [23:0]     llr_next;
  logic            llr_clk;

  // Share the SRAM port, stream first
  assign sram_ce = rd_valid | bld_we | mem_en;
  assign sram_we = ~rd_valid & (bld_we | (mem_en & mem_we));
  assign sram_addr = rd_valid ? rd_addr : bld_we ? bld_addr : mem_addr;
  assign sram_wdata = bld_we ? bld_wdata : mem_wdata;

  hdm_sram_256x128 u_table (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  assign mem_rdata = sram_rdata;

  // Track valid from the read to the output
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      valid2 <= rd_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      llr_valid <= valid6;
    end
  end

  // Carry table_valid from the read on free-running flops. The stream never
  // stalls, so each bit stays with its sample, and five flops are not worth
  // clock gates of their own.
  always_ff @(posedge clk) begin
    table_valid2 <= table_valid;
    table_valid3 <= table_valid2;
    table_valid4 <= table_valid3;
    table_valid5 <= table_valid4;
    table_valid6 <= table_valid5;
  end

  // Register the table word
  hdm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= sram_rdata;
  end

  // Reduce to bit metrics
  hdm_minstar_network u_network (
    .clk     (clk),
    .scan_en (scan_en),
    .valid3  (valid3),
    .valid4  (valid4),
    .valid5  (valid5),
    .word    (word),
    .m0      (m0),
    .m1      (m1)
  );

  // Scale each bit
  for (genvar label_bit = 0; label_bit < 4; label_bit++) begin : g_scale
    hdm_llr_scale u_scale (
      .m0          (m0[label_bit]),
      .m1          (m1[label_bit]),
      .shift       (shift),
      .table_valid (table_valid6),
      .llr         (llr_next[6*label_bit +: 6])
    );
  end

  // Register the LLRs
  hdm_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (scan_en),
    .gclk        (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    llr <= llr_next;
  end

  // Flag a table access that meets a read, since the read takes the port.
  // The check waits for a known reset, because four-state simulation starts
  // with the synchronizer unknown.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(rd_valid && (bld_we || mem_en)));

endmodule
