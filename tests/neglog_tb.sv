// -log table build test

`timescale 1ns/1ps

module neglog_tb #(
  parameter int LANES = 4
);

  localparam int HALF = LANES / 2;
  localparam int WORDS = 256;
  localparam int IMAGE_WORDS = 4 * WORDS;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam real DRIVE_DELAY = 0.2;

  // Reset lengths above every release's minimum
  localparam int RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 4;

  localparam int BUS_WAIT_LIMIT = 32;
  localparam int ID_ATTEMPTS = 20;
  localparam int MEM_POLLS = 20;
  localparam longint BUILD_CYCLES_LIMIT = 20000;
  localparam int REPORT_LIMIT = 20;
  localparam real WATCHDOG_NS = 400000.0;

  // Registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] BUILD = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] BUILDS = 12'h018;
  localparam logic [11:0] OVERRUNS = 12'h020;
  localparam logic [11:0] MEM_ADDR = 12'h030;
  localparam logic [11:0] MEM_CMD = 12'h034;
  localparam logic [11:0] MEM_DATA0 = 12'h040;
  localparam int TARGET_HISTOGRAM = 8;
  localparam logic [31:0] NOW_BOTH = 32'h0000_0030;
  localparam logic [31:0] TABLE_VALID_BOTH = 32'h0000_0003;
  localparam logic [31:0] BUSY_BOTH = 32'h0000_000C;
  localparam int MEM_BUSY = 8;
  localparam int MEM_DONE = 9;
  localparam int MEM_REFUSED = 10;

  logic        clk = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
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

  real period_ns = 0.941;
  string image_path = "build/neglog/neglog_corner.hex";
  logic [127:0] image [IMAGE_WORDS];
  int errors = 0;
  int mismatches = 0;
  longint clk_edges = 0;

  always @(posedge clk) clk_edges++;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $error("neglog: %s", message);
  endfunction

  function automatic string pol_name(int pol);
    return pol == 0 ? "X" : "Y";
  endfunction

  // Wait for ahb_hreadyout, sampled mid-cycle where it holds the value that the next rising edge sees
  task automatic wait_ready(output bit ready);
    int cycles;
    cycles = 0;
    @(negedge ahb_hclk);
    while (ahb_hreadyout !== 1'b1 && cycles < BUS_WAIT_LIMIT) begin
      cycles++;
      @(negedge ahb_hclk);
    end
    ready = (ahb_hreadyout === 1'b1);
    if (!ready) fail($sformatf("ahb_hreadyout is %b after %0d ahb_hclk cycles", ahb_hreadyout, BUS_WAIT_LIMIT));
  endtask

  // Run one transfer and return its data and response
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic response);
    bit ready;
    rdata = 'x;
    response = 1'b1;
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    wait_ready(ready);
    if (!ready) return;
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    wait_ready(ready);
    if (!ready) return;
    rdata = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic response;
    transfer(1'b1, address, data, rdata, response);
    if (response !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h ended with hresp %b", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, 32'd0, data, response);
    if (response !== 1'b0) fail($sformatf("read of 0x%03h ended with hresp %b", address, response));
  endtask

  // Run one memory command and wait until it is served
  task automatic mem_command(input int target, input int word, input bit write, input logic [127:0] wdata,
                             output logic [127:0] rdata);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    rdata = 'x;
    reg_write(MEM_ADDR, {20'd0, 4'(target), 8'(word)});
    if (write) for (int i = 0; i < 4; i++) reg_write(MEM_DATA0 + 12'(4 * i), wdata[32*i +: 32]);
    reg_write(MEM_CMD, {31'd0, write});
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[MEM_BUSY] !== 1'b0 && polls < MEM_POLLS);
    if (status[MEM_BUSY] !== 1'b0 || status[MEM_DONE] !== 1'b1 || status[MEM_REFUSED] !== 1'b0) begin
      fail($sformatf("%s of word %0d of target %0d ended with STATUS 0x%08h", write ? "write" : "read", word,
                     target, status));
      return;
    end
    if (!write) begin
      for (int i = 0; i < 4; i++) begin
        reg_read(MEM_DATA0 + 12'(4 * i), value);
        rdata[32*i +: 32] = value;
      end
    end
  endtask

  // Clocks, the fabric clock offset from the compute clock
  // Keep both half periods on the 1 ps grid
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("neglog: watchdog, the run did not finish within %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [127:0] word;
    logic response;
    longint build_start;
    int attempts;
    int histogram_words;
    int lane_mismatches;

    $timeformat(-9, 3, " ns", 12);

    // Read the image
    void'($value$plusargs("image=%s", image_path));
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = 'x;
    $readmemh(image_path, image);
    for (int i = 0; i < IMAGE_WORDS; i++) begin
      if ($isunknown(image[i])) begin
        $error("neglog: %s holds no known word %0d of %0d", image_path, i, IMAGE_WORDS);
        $finish;
      end
    end
    $display("neglog: %0d lanes, clk period %0.3f ns, image %s", LANES, period_ns, image_path);

    // Reset both sides
    fork
      begin
        repeat (BUS_RESET_CYCLES) @(posedge ahb_hclk);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b1;
      end
    join_none
    #(RESET_CYCLES * period_ns + period_ns / 4.0);
    rst_n = 1'b1;
    wait (ahb_hresetn === 1'b1);
    $display("neglog: %t resets released", $realtime);

    // Read ID until the bridge has seen the compute reset end
    attempts = 0;
    do begin
      attempts++;
      transfer(1'b0, ID, 32'd0, value, response);
    end while (response !== 1'b0 && attempts < ID_ATTEMPTS);
    $display("neglog: %t ID reads 0x%08h after %0d attempts", $realtime, value, attempts);
    if (response !== 1'b0 || value[31:16] !== 16'h4844 || value[11:0] !== 12'h100 + 12'(LANES)) begin
      fail($sformatf("ID reads 0x%08h with hresp %b, expected a %0d-lane block", value, response, LANES));
    end
    reg_read(STATUS, status);
    if ((status & (TABLE_VALID_BOTH | BUSY_BOTH)) !== 32'd0) fail($sformatf("STATUS 0x%08h after reset", status));

    // Write the histograms
    for (int pol = 0; pol < 2; pol++) begin
      histogram_words = 0;
      for (int bin = 0; bin < WORDS; bin++) begin
        if (image[pol * WORDS + bin] != '0) begin
          mem_command(TARGET_HISTOGRAM + pol, bin, 1'b1, image[pol * WORDS + bin], word);
          histogram_words++;
        end
      end
      $display("neglog: %t histogram %s: %0d words written", $realtime, pol_name(pol), histogram_words);
    end

    // Build both tables
    reg_write(BUILD, NOW_BOTH);
    build_start = clk_edges;
    reg_read(STATUS, status);
    if ((status & BUSY_BOTH) !== BUSY_BOTH) fail($sformatf("STATUS 0x%08h after NOW, both builders should be busy", status));
    $display("neglog: %t builds started", $realtime);
    do begin
      repeat (400) @(posedge ahb_hclk);
      reg_read(STATUS, status);
    end while ((status & BUSY_BOTH) !== 32'd0 && clk_edges - build_start < BUILD_CYCLES_LIMIT);
    $display("neglog: %t STATUS 0x%08h after %0d clk cycles", $realtime, status, clk_edges - build_start);
    if ((status & (TABLE_VALID_BOTH | BUSY_BOTH)) !== TABLE_VALID_BOTH) begin
      fail($sformatf("STATUS 0x%08h, expected both tables valid and both builders idle", status));
    end
    reg_read(BUILDS, value);
    if (value !== 32'h0001_0001) fail($sformatf("BUILDS reads 0x%08h, expected one build of each", value));
    reg_read(OVERRUNS, value);
    if (value !== 32'd0) fail($sformatf("OVERRUNS reads 0x%08h", value));

    // Compare every lane table with the model
    for (int lane = 0; lane < LANES; lane++) begin
      int pol;
      pol = lane / HALF;
      lane_mismatches = 0;
      for (int address = 0; address < WORDS; address++) begin
        logic [127:0] expected;
        expected = image[(2 + pol) * WORDS + address];
        mem_command(lane, address, 1'b0, '0, word);
        for (int point = 0; point < 16; point++) begin
          if (word[8*point +: 8] !== expected[8*point +: 8]) begin
            lane_mismatches++;
            fail($sformatf("lane %0d word %0d point %0d reads 0x%02h, expected 0x%02h", lane, address, point,
                           word[8*point +: 8], expected[8*point +: 8]));
          end
        end
      end
      mismatches += lane_mismatches;
      $display("neglog: %t lane %0d (%s): %0d words read, %0d entries differ", $realtime, lane, pol_name(pol),
               WORDS, lane_mismatches);
    end

    // Judge
    if (errors > 0) begin
      $error("neglog: FAIL, %0d entries differ, %0d errors", mismatches, errors);
      $display("BENCH FAIL");
    end else begin
      $display("neglog: every entry of %0d lane tables matches the model", LANES);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
