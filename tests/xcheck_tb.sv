// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb #(
  parameter int LANES = 4
);

  localparam real CLK_PERIOD = 0.941;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;

  // Minimum reset lengths
  localparam int RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 4;

  // Check from the edge after rst_n has passed the three synchronizer flops
  // and the reset has cleared the compute domain
  localparam int CHECK_EDGE = 5;

  localparam int IDLE_CYCLES = 300;
  localparam int SAMPLE_CYCLES = 48;
  localparam int DRAIN_CYCLES = 32;
  // ID of release 1.0; +identity=HEX gives that of another revision
  localparam logic [31:0] IDENTITY_1_0 = 32'h4844_0104;
  localparam int REPORT_LIMIT = 5;
  localparam int BUS_WAIT_LIMIT = 32;

  logic        clk = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ahb_hresetn = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic [16*LANES-1:0] smp_data = '0;
  logic [4*LANES-1:0] smp_dec = '0;
  wire         llr_valid;
  wire  [24*LANES-1:0] llr_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  // Return the slave's own ready, as a bus with one slave does
  assign ahb_hready = ahb_hreadyout;

  rabaul_hdm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_dec       (smp_dec),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Clocks, the fabric clock offset from the compute clock
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) ahb_hclk = ~ahb_hclk;
  end

  // Count edges and X samples
  int  clk_edges = 0;
  int  hclk_edges = 0;
  bit  checking = 1'b0;
  int  unknown_llr_valid = 0;
  int  unknown_llr_data = 0;
  int  unknown_hreadyout = 0;
  int  unknown_hresp = 0;
  int  unknown_scan_out = 0;
  int  unknown_gated_clock = 0;
  int  reported = 0;
  int  valid_cycles = 0;
  int  gates_watched = 0;
  int  errors = 0;

  function automatic void report(string what);
    if (reported < REPORT_LIMIT) $display("xcheck: %t %s is unknown", $realtime, what);
    reported++;
  endfunction

  // Check the compute outputs as a receiver samples them
  always @(posedge clk) begin
    clk_edges++;
    if (checking) begin
      if ($isunknown(llr_valid)) begin
        unknown_llr_valid++;
        report("llr_valid");
      end
      if (llr_valid === 1'b1) begin
        valid_cycles++;
        if ($isunknown(llr_data)) begin
          unknown_llr_data++;
          report($sformatf("llr_data (%h) with llr_valid", llr_data));
        end
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
        report($sformatf("scan_out (%b)", scan_out));
      end
    end
  end

  always @(posedge ahb_hclk) hclk_edges++;

  // Check the bus outputs at both edges
  always @(posedge ahb_hclk or negedge ahb_hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) begin
        unknown_hreadyout++;
        report("ahb_hreadyout");
      end
      if ($isunknown(ahb_hresp)) begin
        unknown_hresp++;
        report("ahb_hresp");
      end
    end
  end

  // Check the compute control outputs between edges
  always @(negedge clk) begin
    if (checking && ($isunknown(llr_valid) || $isunknown(scan_out))) begin
      unknown_llr_valid += $isunknown(llr_valid);
      unknown_scan_out += $isunknown(scan_out);
      report("a compute output between edges");
    end
  end

  // Wait for ahb_hreadyout, which is also ahb_hready here
  task automatic wait_ready(output bit ready);
    int cycles;
    cycles = 0;
    @(negedge ahb_hclk);
    while (ahb_hreadyout !== 1'b1 && cycles < BUS_WAIT_LIMIT) begin
      cycles++;
      @(negedge ahb_hclk);
    end
    ready = (ahb_hreadyout === 1'b1);
    if (!ready) begin
      errors++;
      $error("xcheck: ahb_hreadyout is %b after %0d ahb_hclk cycles", ahb_hreadyout, BUS_WAIT_LIMIT);
    end
  endtask

  // Read one register, repeating while the bridge answers ERROR. The ready
  // and response are sampled in the middle of the cycle, where they hold the
  // value that the next rising edge sees.
  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output int attempts);
    logic response;
    bit ready;
    attempts = 0;
    data = 'x;
    do begin
      attempts++;
      @(posedge ahb_hclk);
      #0.2;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      wait_ready(ready);
      if (!ready) return;
      @(posedge ahb_hclk);
      #0.2;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      wait_ready(ready);
      if (!ready) return;
      response = ahb_hresp;
      data = ahb_hrdata;
    end while (response === 1'b1 && attempts < 10);
    if (response !== 1'b0) begin
      errors++;
      $error("xcheck: read of %h ended with hresp %b", address, response);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] identity;
    int attempts;
    bit skip_reset;

    $timeformat(-9, 3, " ns", 10);
    skip_reset = $test$plusargs("skip_reset");
    #0.05;
    $display("xcheck: %0d clock gates watched", gates_watched);
    $display("xcheck: at %t llr_valid %b, ahb_hreadyout %b, ahb_hresp %b, scan_out %b",
             $realtime, llr_valid, ahb_hreadyout, ahb_hresp, scan_out);

    // Assert both resets, for their minimum lengths
    if (skip_reset) begin
      $display("xcheck: resets skipped");
    end else begin
      $display("xcheck: rst_n low for %0d clk cycles, ahb_hresetn low for %0d ahb_hclk cycles",
               RESET_CYCLES, BUS_RESET_CYCLES);
      rst_n = 1'b0;
      ahb_hresetn = 1'b0;
    end
    fork
      begin
        repeat (BUS_RESET_CYCLES) @(posedge ahb_hclk);
        #0.1;
        ahb_hresetn = 1'b1;
      end
      begin
        repeat (CHECK_EDGE) @(posedge clk);
        #0.1;
        checking = 1'b1;
        $display("xcheck: checking from %t, rising edge %0d of clk after rst_n fell", $realtime, CHECK_EDGE);
      end
      begin
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        $display("xcheck: resets released at %t", $realtime);
      end
    join

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles", IDLE_CYCLES);

    // Send samples, every fourth cycle idle
    for (int cycle = 0; cycle < SAMPLE_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      smp_valid = (cycle % 4 != 3);
      for (int word = LANES / 2 - 1; word >= 0; word--) smp_data[32*word +: 32] = $urandom;
      smp_dec = $urandom;
    end
    @(posedge clk);
    #0.1;
    smp_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("xcheck: %0d sample cycles, %0d with llr_valid", SAMPLE_CYCLES, valid_cycles);

    // Read the identity register
    identity = IDENTITY_1_0;
    if ($value$plusargs("identity=%h", identity)) $display("xcheck: ID expected %h", identity);
    bus_read(12'h000, data, attempts);
    $display("xcheck: ID reads %h after %0d attempts", data, attempts);
    if (data !== identity) begin
      errors++;
      $error("xcheck: ID reads %h, expected %h", data, identity);
    end
    repeat (DRAIN_CYCLES) @(posedge clk);

    // Judge
    $display("xcheck: %0d clk and %0d ahb_hclk edges", clk_edges, hclk_edges);
    $display("xcheck: unknown samples: llr_valid %0d, llr_data %0d, ahb_hreadyout %0d, ahb_hresp %0d, scan_out %0d, gated clocks %0d",
             unknown_llr_valid, unknown_llr_data, unknown_hreadyout, unknown_hresp, unknown_scan_out,
             unknown_gated_clock);
    if (valid_cycles == 0) begin
      errors++;
      $error("xcheck: llr_valid never rose");
    end
    if (reported > 0 || errors > 0) begin
      $error("xcheck: FAIL, %0d unknown samples, %0d other errors", reported, errors);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule

// Flag a gated clock that is unknown while the outputs are checked
module xcheck_clock_monitor (
  input CLK,
  input GCLK
);
  initial xcheck_tb.gates_watched++;

  always @(CLK or GCLK) begin
    #0;
    if (xcheck_tb.checking && $isunknown(GCLK)) begin
      xcheck_tb.unknown_gated_clock++;
      xcheck_tb.report($sformatf("gated clock %m"));
    end
  end
endmodule

bind ICGx1_ASAP7_75t_L xcheck_clock_monitor clock_monitor (.CLK(CLK), .GCLK(GCLK));
