// Decision histogram

module hdm_histogram #(
  parameter int LANES_PER_POL = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       take_valid,
  input  logic [8*LANES_PER_POL-1:0] bin_addr,
  input  logic [4*LANES_PER_POL-1:0] bin_dec,
  input  logic                       count_en,
  input  logic                       reading,
  input  logic                       bld_rd_en,
  input  logic [7:0]                 bld_rd_addr,
  output logic [127:0]               bld_rd_data,
  input  logic                       bld_clear,
  input  logic                       bus_en,
  input  logic                       bus_we,
  input  logic [7:0]                 bus_addr,
  input  logic [127:0]               bus_wdata,
  output logic [127:0]               bus_rdata,
  output logic                       take,
  output logic                       free
);

  logic                     phase;
  logic [LANES_PER_POL-1:0] turn;
  logic [LANES_PER_POL-1:0] turn_next;
  logic [7:0]               lane_addr;
  logic [3:0]               lane_dec;
  logic                     writing;
  logic                     take_clk;
  logic [7:0]               take_addr;
  logic [15:0]              take_point;
  logic [255:0]             written;
  logic                     sram_ce;
  logic                     sram_we;
  logic [7:0]               sram_addr;
  logic [127:0]             sram_wdata;
  logic [127:0]             sram_rdata;
  logic                     addr_written;
  logic                     take_written;
  logic                     read_written;
  logic [7:0]               count_old [16];
  logic [7:0]               count_inc [16];
  logic [127:0]             counted;
  logic [127:0]             read_data;

  // Alternate take and write-back cycles
  always_ff @(posedge clk) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  assign take = !phase && take_valid && count_en && !reading;
  assign free = !take && !writing;

  always_ff @(posedge clk) begin
    if (reset)
      writing <= 1'b0;
    else
      writing <= take;
  end

  // Rotate the lane pointer on every take
  always_comb begin
    for (int l = 0; l < LANES_PER_POL; l++) begin
      turn_next[l] = turn[(l + LANES_PER_POL - 1) % LANES_PER_POL];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      turn <= LANES_PER_POL'(1);
    else if (take)
      turn <= turn_next;
  end

  // Select the offered lane
  always_comb begin
    lane_addr = '0;
    lane_dec = '0;
    for (int l = 0; l < LANES_PER_POL; l++) begin
      lane_addr = lane_addr | ({8{turn[l]}} & bin_addr[8*l +: 8]);
      lane_dec = lane_dec | ({4{turn[l]}} & bin_dec[4*l +: 4]);
    end
  end

  // Hold the taken bin for the write-back
  hdm_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_addr <= lane_addr;
    take_point <= 16'd1 << lane_dec;
  end

  // Arbitrate the SRAM port
  assign sram_ce = writing || take || bld_rd_en || bus_en;
  assign sram_we = writing || (!take && !bld_rd_en && bus_en && bus_we);

  always_comb begin
    if (writing)
      sram_addr = take_addr;
    else if (take)
      sram_addr = lane_addr;
    else if (bld_rd_en)
      sram_addr = bld_rd_addr;
    else
      sram_addr = bus_addr;
  end

  assign sram_wdata = writing ? counted : bus_wdata;

  hdm_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Track written bins
  // A clear wins over a write at the same edge.
  always_ff @(posedge clk) begin
    if (reset || bld_clear)
      written <= '0;
    else if (sram_ce && sram_we)
      written[sram_addr] <= 1'b1;
  end

  assign addr_written = written[sram_addr];
  assign take_written = written[take_addr];

  // Increment the decided point
  // Every byte is incremented in parallel and the registered one-hot point
  // picks one, so the SRAM output sees only a short path to its own input.
  // The bitmap is looked up again in the write-back cycle, from the held
  // address rather than the port mux, so a take that meets a clear counts
  // from zero and the lookup stays off the port select path.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      count_old[p] = sram_rdata[8*p +: 8];
      count_inc[p] = (&count_old[p]) ? count_old[p] : count_old[p] + 8'd1;
      if (!take_written)
        counted[8*p +: 8] = {7'd0, take_point[p]};
      else if (take_point[p])
        counted[8*p +: 8] = count_inc[p];
      else
        counted[8*p +: 8] = count_old[p];
    end
  end

  // Qualify read data
  always_ff @(posedge clk) begin
    read_written <= addr_written;
  end

  assign read_data = sram_rdata & {128{read_written}};
  assign bld_rd_data = read_data;
  assign bus_rdata = read_data;

endmodule
