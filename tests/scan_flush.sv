// Scan shift flush

`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int LANES = 4
);

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        llr_valid;
  logic [24*LANES-1:0] llr_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  rabaul_hdm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     (1'b0),
    .smp_data      ('0),
    .smp_dec       ('0),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Run both shift clocks in phase, so that the lockup latch adds no cycle
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ahb_hclk = ~ahb_hclk;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Return the next state of a 31-bit maximal-length LFSR
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Find a shift length and polarity that explain what a chain gave
  task automatic diagnose(int chain, int cycles);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit consistent;
        consistent = 1'b1;
        for (int cycle = delay; cycle < cycles && consistent; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ flip[0])) consistent = 1'b0;
        end
        if (consistent) begin
          $display("scan_flush: chain %0d shifts as %0d flops, %s", chain, delay, flip ? "inverted" : "true");
          return;
        end
      end
    end
    $display("scan_flush: chain %0d matches no length or polarity", chain);
  endtask

  initial begin
    int longest;
    int cycles;
    int failures;
    logic [30:0] state [CHAINS];

    longest = 0;
    failures = 0;

    // Read the traced chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_flush: no +length%0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        $fatal(1, "scan_flush: no +inverted%0d", chain);
      inverted[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_flush: chains too long for %0d cycles", MAX_CYCLES);

    // Draw one sequence a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1234567 + 31'(chain) * 31'h0bad5eed;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state[chain] = lfsr_step(state[chain]);
        pattern[chain][cycle] = state[chain][0];
      end
    end

    // Shift, driving scan_in after each falling edge and sampling scan_out before each rising edge
    $display("scan_flush: shifting %0d cycles at %.0f ns, longest chain %0d", cycles, PERIOD, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = scan_out[chain];
      #1.0;
      @(negedge clk);
      if (cycle % 256 == 255) $display("scan_flush: %0d cycles shifted", cycle + 1);
    end

    // Compare each chain after exactly its traced length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int first;
      misses = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          misses++;
          if (first < 0) first = cycle;
        end
      end
      if (misses == 0) begin
        $display("scan_flush: chain %0d length %0d %s PASS", chain, length[chain],
                 inverted[chain] ? "inverted" : "true");
      end else begin
        failures++;
        $display("scan_flush: chain %0d length %0d %s FAIL, %0d of %0d bits wrong from cycle %0d (got %b)",
                 chain, length[chain], inverted[chain] ? "inverted" : "true", misses,
                 cycles - length[chain], first, observed[chain][first]);
        diagnose(chain, cycles);
      end
    end

    if (failures > 0) begin
      $error("scan_flush: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan_flush: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
