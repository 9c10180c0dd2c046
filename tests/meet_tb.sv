// Same-cycle meetings of requests

module meet_tb #(
  parameter int LANES = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.941;
  localparam int HALF = LANES / 2;
  localparam int FOREVER = 1 << 30;

  // Word addresses of the register file
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] BUILD = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] BUILDS = 10'h006;
  localparam logic [9:0] IGNORED = 10'h007;
  localparam logic [9:0] OVERRUNS = 10'h008;
  localparam logic [9:0] MEM_ADDR = 10'h00C;
  localparam logic [9:0] MEM_CMD = 10'h00D;
  localparam logic [9:0] MEM_DATA0 = 10'h010;

  // Fields
  localparam logic [31:0] COUNT_X = 32'h001;
  localparam logic [31:0] COUNT_Y = 32'h002;
  localparam logic [31:0] AUTO_X = 32'h004;
  localparam logic [31:0] AUTO_Y = 32'h008;
  localparam logic [31:0] FRESH_X = 32'h0001;
  localparam logic [31:0] NOW_X = 32'h0010;
  localparam logic [31:0] NOW_Y = 32'h0020;
  localparam logic [31:0] VALID_X = 32'h0100;
  localparam logic [31:0] VALID_Y = 32'h0200;
  localparam logic [31:0] INVALID_X = 32'h1000;
  localparam logic [31:0] INVALID_Y = 32'h2000;
  localparam logic [31:0] TABLE_VALID_X = 32'h001;
  localparam logic [31:0] TABLE_VALID_Y = 32'h002;
  localparam logic [31:0] BUSY_X = 32'h004;
  localparam logic [31:0] BUSY_Y = 32'h008;
  localparam logic [31:0] ARMED_X = 32'h010;
  localparam logic [31:0] ARMED_Y = 32'h020;
  localparam logic [31:0] OVERRUN_X = 32'h040;
  localparam logic [31:0] OVERRUN_Y = 32'h080;
  localparam logic [31:0] MEM_BUSY = 32'h100;
  localparam logic [31:0] MEM_DONE = 32'h200;
  localparam int TARGET_HIST_X = 8;

  typedef logic [127:0] word_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [16*LANES-1:0] smp_data = '0;
  logic [4*LANES-1:0] smp_dec = '0;
  wire llr_valid;
  wire [24*LANES-1:0] llr_data;
  wire [7:0] scan_out;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  rabaul_hdm #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_dec       (smp_dec),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .ahb_hclk      (1'b0),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Watch the units
  wire       service = dut.u_regs.service;
  wire       reg_write = dut.u_regs.reg_write;
  wire [9:0] reg_addr = dut.u_regs.reg_addr;
  wire       capture = dut.u_regs.mem_capture;
  wire       table_access = |dut.u_regs.lane_mem_en;
  wire       bin_valid = dut.bin_valid;

  wire [1:0] last_word = {dut.g_pol[1].u_builder.last_write, dut.g_pol[0].u_builder.last_write};
  wire [1:0] overrun = {dut.g_pol[1].u_builder.overrun, dut.g_pol[0].u_builder.overrun};
  wire [1:0] start = {dut.g_pol[1].u_builder.start, dut.g_pol[0].u_builder.start};
  wire [1:0] reached = {dut.g_pol[1].u_builder.reached, dut.g_pol[0].u_builder.reached};
  wire [1:0] fresh = {dut.g_pol[1].u_builder.fresh, dut.g_pol[0].u_builder.fresh};
  wire [1:0] valid_set = {dut.g_pol[1].u_builder.valid_set, dut.g_pol[0].u_builder.valid_set};
  wire [1:0] valid_clear = {dut.g_pol[1].u_builder.valid_clear, dut.g_pol[0].u_builder.valid_clear};
  wire [1:0] busy = {dut.g_pol[1].u_builder.busy, dut.g_pol[0].u_builder.busy};
  wire [1:0] armed = {dut.g_pol[1].u_builder.armed, dut.g_pol[0].u_builder.armed};
  wire [1:0] auto_en = {dut.g_pol[1].u_builder.auto_en, dut.g_pol[0].u_builder.auto_en};
  wire [1:0] ignored = {dut.g_pol[1].u_builder.ignored, dut.g_pol[0].u_builder.ignored};
  wire [1:0] phase = {dut.g_pol[1].u_histogram.phase, dut.g_pol[0].u_histogram.phase};
  wire [23:0] takes [2];

  assign takes[0] = dut.g_pol[0].u_builder.takes;
  assign takes[1] = dut.g_pol[1].u_builder.takes;

  // Record the cycle of every event
  // The cycle count steps at each rising edge of clk, and an event is
  // recorded under the cycle that the edge ends, so a write and an event
  // that meet carry the same number.
  int cycle = 0;
  int write_seen [int];
  int read_seen [int];
  int capture_seen;
  int access_seen;
  int last_word_seen [2];
  int overrun_seen [2];
  int start_seen [2];
  int reach_seen [2];
  int fresh_seen [2];
  int clear_seen [2];
  int set_seen [2];
  int fall_seen [2];
  int rise_seen [2];
  int ignored_pulses [2];
  bit armed_at_fresh [2];
  bit reach_at_last_word [2];
  bit take_at_ctrl [2];
  logic [1:0] reached_before = '0;
  logic [1:0] busy_before = '0;

  function automatic void forget();
    write_seen.delete();
    read_seen.delete();
    capture_seen = -1;
    access_seen = -1;
    for (int p = 0; p < 2; p++) begin
      last_word_seen[p] = -1;
      overrun_seen[p] = -1;
      start_seen[p] = -1;
      reach_seen[p] = -1;
      fresh_seen[p] = -1;
      clear_seen[p] = -1;
      set_seen[p] = -1;
      fall_seen[p] = -1;
      rise_seen[p] = -1;
      ignored_pulses[p] = 0;
      armed_at_fresh[p] = 1'b0;
      reach_at_last_word[p] = 1'b0;
      take_at_ctrl[p] = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (service && reg_write) write_seen[reg_addr] = cycle;
    if (service && !reg_write) read_seen[reg_addr] = cycle;
    if (capture) capture_seen = cycle;
    if (table_access) access_seen = cycle;
    for (int p = 0; p < 2; p++) begin
      if (last_word[p]) begin
        last_word_seen[p] = cycle;
        reach_at_last_word[p] = reached[p] && auto_en[p];
      end
      if (overrun[p]) overrun_seen[p] = cycle;
      if (start[p]) start_seen[p] = cycle;
      if (reached[p] && !reached_before[p]) reach_seen[p] = cycle;
      if (fresh[p]) begin
        fresh_seen[p] = cycle;
        armed_at_fresh[p] = (armed[p] || auto_en[p]) && !busy[p];
      end
      if (valid_clear[p]) clear_seen[p] = cycle;
      if (valid_set[p]) set_seen[p] = cycle;
      if (!busy[p] && busy_before[p]) fall_seen[p] = cycle;
      if (busy[p] && !busy_before[p]) rise_seen[p] = cycle;
      if (ignored[p]) ignored_pulses[p]++;
      if (service && reg_write && reg_addr == CTRL) take_at_ctrl[p] = bin_valid && !phase[p];
    end
    reached_before <= reached;
    busy_before <= busy;
    cycle <= cycle + 1;
  end

  // Offer samples
  // Samples are planned by the cycle in which they reach the histograms and
  // decide idle cycles (bin cycles), two cycles after they are driven. A
  // coded stream puts the sample of bin cycle b into bin b mod 256.
  int stream_from = 0;
  int stream_until = 0;
  bit stream_coded = 1'b0;
  bit idle_planned [int];

  function automatic logic [7:0] level(logic [3:0] bin);
    return 8'((int'(bin) - 8) * 8);
  endfunction

  always @(negedge clk) begin
    int at;
    logic [7:0] bin;
    at = cycle + 2;
    smp_valid = at >= stream_from && at < stream_until && !idle_planned.exists(at);
    bin = stream_coded ? at[7:0] : 8'h88;
    for (int k = 0; k < LANES; k++) begin
      smp_data[16*k +: 16] = {level(bin[3:0]), level(bin[7:4])};
      smp_dec[4*k +: 4] = k < HALF ? 4'd5 : 4'd10;
    end
  end

  // Report
  string test_name = "";
  int errors = 0;
  bit wrong = 1'b0;
  bit wrong_pending = 1'b0;
  int offset = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR meet: %s: %s", test_name, text);
  endfunction

  function automatic void note(string text);
    $display("meet: %s: %s", test_name, text);
  endfunction

  // Compare a register with its expected value
  // +wrong flips the first compared bit of each test's outcome, so that
  // every test is seen to fail.
  function automatic void expect_value(string what, logic [31:0] actual, logic [31:0] expected,
                                       logic [31:0] mask = '1, bit outcome = 1'b1);
    if (wrong_pending && outcome) begin
      expected ^= mask & -mask;
      wrong_pending = 1'b0;
    end
    if (((actual ^ expected) & mask) !== 0) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, actual & mask, expected & mask));
    end
  endfunction

  // Check that two recorded cycles are lag cycles apart
  function automatic void meet(string first, int first_cycle, string second, int second_cycle, int lag = 0);
    if (first_cycle < 0) begin
      fail($sformatf("meeting not in the cycle: no %s, %s at cycle %0d", first, second, second_cycle));
    end else if (second_cycle < 0) begin
      fail($sformatf("meeting not in the cycle: %s at cycle %0d, and no %s", first, first_cycle, second));
    end else if (second_cycle - first_cycle != lag) begin
      fail($sformatf("meeting not in the cycle: %s at cycle %0d, %s at cycle %0d, %0d apart where %0d was planned",
                     first, first_cycle, second, second_cycle, second_cycle - first_cycle, lag));
    end else if (lag == 0) begin
      note($sformatf("%s and %s in cycle %0d", first, second, first_cycle));
    end else begin
      note($sformatf("%s in cycle %0d, %s in cycle %0d", first, first_cycle, second, second_cycle));
    end
  endfunction

  // Check the delay between two recorded events that the interface gives
  function automatic void follow(string first, int first_cycle, string second, int second_cycle, int lag);
    if (first_cycle < 0 || second_cycle < 0 || second_cycle - first_cycle != lag) begin
      fail($sformatf("%s in cycle %0d came %0d cycles after %s in cycle %0d, expected %0d", second, second_cycle,
                     second_cycle - first_cycle, first, first_cycle, lag));
    end else begin
      note($sformatf("%s in cycle %0d, %s in cycle %0d", first, first_cycle, second, second_cycle));
    end
  endfunction

  function automatic int seen(int table_of [int], logic [9:0] address);
    return table_of.exists(address) ? table_of[address] : -1;
  endfunction

  // Wait for the falling edge in a given cycle
  task automatic until_cycle(int target);
    while (cycle < target) @(negedge clk);
  endtask

  // Serve one access over the handshake, from the current falling edge
  logic [31:0] handshake_data;

  task automatic handshake(bit write, logic [9:0] address, logic [31:0] data);
    int guard;
    dut.u_bridge.address = address;
    dut.u_bridge.write = write;
    dut.u_bridge.data = data;
    dut.u_bridge.request = 1'b1;
    guard = 0;
    while (!dut.u_bridge.reg_ack) begin
      @(negedge clk);
      if (++guard > 40) begin
        fail($sformatf("no acknowledge for register 0x%03h", address));
        break;
      end
    end
    handshake_data = dut.u_bridge.reg_rdata;
    dut.u_bridge.request = 1'b0;
    while (dut.u_bridge.reg_ack) @(negedge clk);
  endtask

  task automatic write_reg(logic [9:0] address, logic [31:0] data);
    @(negedge clk);
    handshake(1'b1, address, data);
  endtask

  task automatic read_reg(logic [9:0] address, output logic [31:0] data);
    @(negedge clk);
    handshake(1'b0, address, 32'd0);
    data = handshake_data;
  endtask

  // Serve an access in a chosen cycle
  // The register file serves a request two edges after it rises, through
  // its synchronizer, so the request rises in the falling edge two cycles
  // before. +offset moves every aimed access, to show that a miss fails.
  task automatic aim(int target, bit write, logic [9:0] address, logic [31:0] data);
    target += offset;
    if (cycle > target - 2) begin
      fail($sformatf("cycle %0d is too close to aim at cycle %0d", cycle, target));
    end
    until_cycle(target - 2);
    handshake(write, address, data);
  endtask

  task automatic check_reg(string what, logic [9:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    read_reg(address, value);
    expect_value(what, value, expected, mask);
  endtask

  // Check a state that a case needs before its meeting
  task automatic check_state(string what, logic [9:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    read_reg(address, value);
    expect_value(what, value, expected, mask, 1'b0);
  endtask

  // Run memory commands
  task automatic mem_start(int target, int word, bit write);
    write_reg(MEM_ADDR, {20'd0, 4'(target), 8'(word)});
    write_reg(MEM_CMD, {31'd0, write});
  endtask

  task automatic mem_finish(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS, status);
      if (++polls > 200) begin
        fail($sformatf("%s: MEM_BUSY stays 1", what));
        return;
      end
    end while (status & MEM_BUSY);
    if (!(status & MEM_DONE)) fail($sformatf("%s: not served, STATUS 0x%08h", what, status));
  endtask

  task automatic mem_write(int target, int word, word_t data);
    for (int i = 0; i < 4; i++) write_reg(MEM_DATA0 + 10'(i), data[32*i +: 32]);
    mem_start(target, word, 1'b1);
    mem_finish($sformatf("write of word 0x%02h of target %0d", word, target));
  endtask

  task automatic mem_data(output word_t data);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      read_reg(MEM_DATA0 + 10'(i), value);
      data[32*i +: 32] = value;
    end
  endtask

  task automatic mem_read(int target, int word, output word_t data);
    mem_start(target, word, 1'b0);
    mem_finish($sformatf("read of word 0x%02h of target %0d", word, target));
    mem_data(data);
  endtask

  task automatic check_word(string what, word_t actual, word_t expected);
    for (int i = 0; i < 4; i++) begin
      expect_value($sformatf("%s, bits %0d:%0d,", what, 32 * i + 31, 32 * i), actual[32*i +: 32],
                   expected[32*i +: 32]);
    end
  endtask

  // Plan the stream
  task automatic stream(int first, int after, bit coded = 1'b0);
    stream_from = first;
    stream_until = after;
    stream_coded = coded;
  endtask

  task automatic stream_stop();
    stream_until = 0;
    repeat (4) @(negedge clk);
  endtask

  // Start a case from reset
  task automatic begin_case(string what);
    @(negedge clk);
    rst_n = 1'b0;
    stream(0, 0);
    idle_planned.delete();
    dut.u_bridge.request = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    forget();
    note(what);
  endtask

  task automatic until_takes(int p, int count);
    int guard;
    guard = 0;
    while (takes[p] < count) begin
      @(negedge clk);
      if (++guard > 20000) begin
        fail($sformatf("the count of polarization %0d stays at %0d", p, takes[p]));
        return;
      end
    end
  endtask

  // Find the first take cycle of X from a given cycle on, from the
  // histogram's phase in the current cycle
  function automatic int take_cycle(int from);
    return from + ((int'(phase[0]) ^ (from - cycle)) & 1);
  endfunction

  // Find the first cycle of word n's slot in a build whose start pulse was
  // in cycle s, the cycle before its first busy cycle
  function automatic int slot(int s, int n);
    return s + 322 + 64 * n;
  endfunction

  // Offer pairs of samples, one take each, with two idle cycles after each pair
  task automatic offer_pairs(int count);
    int from;
    from = cycle + 4;
    for (int i = 0; i < count; i++) begin
      idle_planned[from + 4 * i + 2] = 1'b1;
      idle_planned[from + 4 * i + 3] = 1'b1;
    end
    stream(from, from + 4 * count);
    until_cycle(from + 4 * count + 4);
  endtask

  // ---------------------------------------------------------------------------
  // MEM_ADDR or MEM_DATA write in the cycle a command completes
  // ---------------------------------------------------------------------------

  task automatic test_data_completion();
    word_t pattern = {32'hD3D3_0303, 32'hC2C2_0202, 32'hB1B1_0101, 32'hA0A0_0000};
    word_t other = {32'h3D3D_3030, 32'h2C2C_2020, 32'h1B1B_1010, 32'h0A0A_0000};
    word_t data;
    int idle;

    // Read completion meets a MEM_DATA1 write
    begin_case("MEM_DATA1 write in the cycle a table read completes");
    mem_write(0, 8'h37, pattern);
    for (int i = 0; i < 4; i++) write_reg(MEM_DATA0 + 10'(i), 32'h5A5A_0000 + i);
    stream(cycle + 2, FOREVER);
    mem_start(0, 8'h37, 1'b0);
    check_state("STATUS MEM_BUSY while the stream has no idle cycle", STATUS, MEM_BUSY, MEM_BUSY);
    @(negedge clk);
    idle = cycle + 8;
    idle_planned[idle] = 1'b1;
    aim(idle + 1, 1'b1, MEM_DATA0 + 10'd1, 32'h1234_5678);
    stream_stop();
    mem_finish("table read");
    meet("MEM_DATA1 write", seen(write_seen, MEM_DATA0 + 10'd1), "read completion", capture_seen);
    mem_data(data);
    expect_value("MEM_DATA1", data[63:32], 32'h1234_5678);
    expect_value("MEM_DATA0", data[31:0], pattern[31:0]);
    expect_value("MEM_DATA2", data[95:64], pattern[95:64]);
    expect_value("MEM_DATA3", data[127:96], pattern[127:96]);

    // Read completion meets a MEM_ADDR write
    begin_case("MEM_ADDR write in the cycle a table read completes");
    mem_write(0, 8'h37, pattern);
    mem_write(2, 8'h99, other);
    stream(cycle + 2, FOREVER);
    mem_start(0, 8'h37, 1'b0);
    @(negedge clk);
    idle = cycle + 8;
    idle_planned[idle] = 1'b1;
    aim(idle + 1, 1'b1, MEM_ADDR, 32'h0000_0299);
    stream_stop();
    mem_finish("table read");
    meet("MEM_ADDR write", seen(write_seen, MEM_ADDR), "read completion", capture_seen);
    check_reg("MEM_ADDR", MEM_ADDR, 32'h0000_0299);
    mem_data(data);
    check_word("MEM_DATA after the read of lane 0 word 0x37", data, pattern);

    // Table write served in the cycle of a MEM_DATA0 write
    begin_case("MEM_DATA0 write in the cycle a table write is served");
    for (int i = 0; i < 4; i++) write_reg(MEM_DATA0 + 10'(i), pattern[32*i +: 32]);
    stream(cycle + 2, FOREVER);
    mem_start(1, 8'h42, 1'b1);
    @(negedge clk);
    idle = cycle + 8;
    idle_planned[idle] = 1'b1;
    aim(idle, 1'b1, MEM_DATA0, 32'h8765_4321);
    stream_stop();
    mem_finish("table write");
    meet("MEM_DATA0 write", seen(write_seen, MEM_DATA0), "table write", access_seen);
    check_reg("MEM_DATA0", MEM_DATA0, 32'h8765_4321);
    mem_read(1, 8'h42, data);
    check_word("lane 1 word 0x42", data, pattern);
  endtask

  // ---------------------------------------------------------------------------
  // VALID and INVALID in the cycle of a build's last word
  // ---------------------------------------------------------------------------

  // Start X, then Y 40 cycles later, and hold each last word until a chosen
  // idle cycle. The stream starts after X's word 254 is written, Y's word
  // 254 then waits inside its slot, and each last word waits from the start
  // of its slot.
  task automatic staggered_builds(output int last_x, output int last_y);
    write_reg(BUILD, NOW_X);
    until_cycle(start_seen[0] + 40);
    write_reg(BUILD, NOW_Y);
    if (start_seen[1] - start_seen[0] < 40) fail("the builds did not start 40 cycles apart");
    stream(slot(start_seen[0], 254) + 8, FOREVER);
    last_x = slot(start_seen[0], 255) + 6;
    last_y = slot(start_seen[1], 255) + 6;
    idle_planned[last_x] = 1'b1;
    idle_planned[last_y] = 1'b1;
    note($sformatf("builds started in cycles %0d and %0d, last words planned for cycles %0d and %0d",
                   start_seen[0], start_seen[1], last_x, last_y));
  endtask

  task automatic test_valid_last_word();
    int last_x;
    int last_y;

    begin_case("VALID_X with INVALID_X, and INVALID_Y alone, each in the cycle of the last word");
    staggered_builds(last_x, last_y);
    aim(last_x - 1, 1'b1, BUILD, VALID_X | INVALID_X);
    follow("BUILD write", seen(write_seen, BUILD), "INVALID_X at the builder", clear_seen[0], 1);
    meet("VALID_X at the builder", set_seen[0], "last word of X", last_word_seen[0]);
    meet("INVALID_X at the builder", clear_seen[0], "last word of X", last_word_seen[0]);
    aim(last_y - 1, 1'b1, BUILD, INVALID_Y);
    follow("BUILD write", seen(write_seen, BUILD), "INVALID_Y at the builder", clear_seen[1], 1);
    meet("INVALID_Y at the builder", clear_seen[1], "last word of Y", last_word_seen[1]);
    until_cycle(last_y + 4);
    stream_stop();
    check_reg("STATUS after both builds", STATUS, 32'h0, TABLE_VALID_X | TABLE_VALID_Y | BUSY_X | BUSY_Y);
    check_reg("BUILDS", BUILDS, 32'h0001_0001);

    begin_case("INVALID_X the cycle before X's last word, VALID_Y with INVALID_Y the cycle after Y's");
    staggered_builds(last_x, last_y);
    aim(last_x - 2, 1'b1, BUILD, INVALID_X);
    aim(last_y, 1'b1, BUILD, VALID_Y | INVALID_Y);
    until_cycle(last_y + 4);
    stream_stop();
    meet("INVALID_X at the builder", clear_seen[0], "last word of X", last_word_seen[0], 1);
    meet("last word of Y", last_word_seen[1], "INVALID_Y at the builder", clear_seen[1], 1);
    check_reg("STATUS after both builds", STATUS, TABLE_VALID_X,
              TABLE_VALID_X | TABLE_VALID_Y | BUSY_X | BUSY_Y);
    check_reg("BUILDS", BUILDS, 32'h0001_0001);
  endtask

  // ---------------------------------------------------------------------------
  // FRESH in the cycle the count reaches the window
  // ---------------------------------------------------------------------------

  // Aim FRESH_X at the cycle after the take that completes the window, and
  // stop the stream after that take
  task automatic fresh_at_window();
    int next;
    int reach;
    until_takes(0, 240);
    next = cycle + int'(phase[0]);
    reach = next + 2 * (256 - int'(takes[0]) - 1) + 1;
    stream(stream_from, reach);
    aim(reach - 1, 1'b1, BUILD, FRESH_X);
    repeat (8) @(negedge clk);
    follow("BUILD write", seen(write_seen, BUILD), "FRESH_X at the builder", fresh_seen[0], 1);
    meet("FRESH_X at the builder", fresh_seen[0], "window reached", reach_seen[0]);
    if (fresh_seen[0] == reach_seen[0] && !armed_at_fresh[0]) fail("the window was reached with no build due");
  endtask

  task automatic window_restarts();
    word_t data;
    write_reg(CTRL, 32'h0);
    mem_read(TARGET_HIST_X, 8'h88, data);
    check_word("histogram X bin 0x88 after FRESH_X", data, '0);
    write_reg(CTRL, COUNT_X);
    offer_pairs(255);
    check_reg("STATUS after 255 takes", STATUS, ARMED_X, BUSY_X | ARMED_X);
    offer_pairs(1);
    repeat (4) @(negedge clk);
    check_reg("STATUS after 256 takes", STATUS, BUSY_X, BUSY_X | ARMED_X);
  endtask

  task automatic test_fresh_window();
    begin_case("FRESH_X while armed, in the cycle the count reaches the window");
    write_reg(CTRL, COUNT_X);
    write_reg(BUILD, FRESH_X);
    stream(cycle + 2, FOREVER);
    fresh_at_window();
    check_reg("STATUS after FRESH_X", STATUS, ARMED_X, BUSY_X | ARMED_X);
    check_reg("IGNORED", IGNORED, 32'h0);
    check_reg("BUILDS", BUILDS, 32'h0);
    window_restarts();

    begin_case("FRESH_X with AUTO_X, in the cycle the count reaches the window");
    write_reg(CTRL, COUNT_X | AUTO_X);
    stream(cycle + 2, FOREVER);
    fresh_at_window();
    check_reg("STATUS after FRESH_X", STATUS, ARMED_X, BUSY_X | ARMED_X);
    check_reg("IGNORED", IGNORED, 32'h0);
    check_reg("BUILDS", BUILDS, 32'h0);
    window_restarts();
  endtask

  // ---------------------------------------------------------------------------
  // CTRL write while samples stream
  // ---------------------------------------------------------------------------

  task automatic test_ctrl_stream();
    int first;
    int last;
    word_t data;
    word_t counted;

    // COUNT_X set in a take cycle and cleared in a later one
    begin_case("COUNT_X set and cleared by writes in take cycles of a coded stream");
    @(negedge clk);
    stream(cycle + 2, FOREVER, 1'b1);
    first = take_cycle(cycle + 12);
    last = first + 12;
    aim(first, 1'b1, CTRL, COUNT_X);
    meet("CTRL write setting COUNT_X", seen(write_seen, CTRL), "take cycle", take_at_ctrl[0] ? first + offset : -1);
    aim(last, 1'b1, CTRL, 32'h0);
    meet("CTRL write clearing COUNT_X", seen(write_seen, CTRL), "take cycle", take_at_ctrl[0] ? last + offset : -1);
    stream_stop();
    counted = '0;
    counted[8*5 +: 8] = 8'd1;
    // Read the bins from the aimed cycle on, then the four before it
    for (int i = 0; i < last - first + 9; i++) begin
      int at;
      at = first + (i + 4) % (last - first + 9) - 4;
      mem_read(TARGET_HIST_X, at & 255, data);
      check_word($sformatf("histogram X, bin of the sample %0d cycles after the cycle aimed at by COUNT_X", at - first),
                 data, (at > first && at <= last && ((at - first) & 1) == 0) ? counted : '0);
    end

    // WINDOW lowered below the count of an armed and an automatic builder
    begin_case("WINDOW lowered below the count of armed X and automatic Y while samples stream");
    write_reg(CTRL, COUNT_X | COUNT_Y | AUTO_Y | 32'h100);
    write_reg(BUILD, FRESH_X);
    stream(cycle + 2, FOREVER);
    until_takes(0, 300);
    until_takes(1, 300);
    first = take_cycle(cycle + 3);
    aim(first, 1'b1, CTRL, COUNT_X | COUNT_Y | AUTO_Y);
    meet("CTRL write lowering WINDOW", seen(write_seen, CTRL), "take cycle", take_at_ctrl[0] ? first + offset : -1);
    follow("CTRL write lowering WINDOW", seen(write_seen, CTRL), "start of build X", start_seen[0], 1);
    follow("CTRL write lowering WINDOW", seen(write_seen, CTRL), "start of build Y", start_seen[1], 1);
    if (!bin_valid || stream_until != FOREVER) fail("the stream stopped before the write");
    stream_stop();
    check_reg("STATUS after the write", STATUS, BUSY_X | BUSY_Y, BUSY_X | BUSY_Y | ARMED_X | ARMED_Y);
    check_reg("IGNORED", IGNORED, 32'h0);

    // AUTO_X set with the count above the window
    begin_case("AUTO_X set with the count above the window while samples stream");
    write_reg(CTRL, COUNT_X);
    stream(cycle + 2, FOREVER);
    until_takes(0, 300);
    check_state("STATUS before the write", STATUS, 32'h0, BUSY_X | ARMED_X);
    first = take_cycle(cycle + 3);
    aim(first, 1'b1, CTRL, COUNT_X | AUTO_X);
    meet("CTRL write setting AUTO_X", seen(write_seen, CTRL), "take cycle", take_at_ctrl[0] ? first + offset : -1);
    follow("CTRL write setting AUTO_X", seen(write_seen, CTRL), "start of build X", start_seen[0], 1);
    stream_stop();
    check_reg("STATUS after the write", STATUS, BUSY_X, BUSY_X | ARMED_X);
    check_reg("IGNORED", IGNORED, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Overrun clear and a new overrun in one cycle
  // ---------------------------------------------------------------------------

  task automatic test_overrun_clear();
    int idle;
    int second;

    begin_case("OVERRUN_X and OVERRUN_Y cleared in the cycle of a second overrun of both");
    write_reg(BUILD, NOW_X | NOW_Y);
    stream(cycle + 2, FOREVER);
    until_cycle(slot(start_seen[0], 1) + 1);
    follow("start of both builds", start_seen[0], "first overrun of X", overrun_seen[0], 386);
    check_state("STATUS after the first overrun", STATUS, OVERRUN_X | OVERRUN_Y, OVERRUN_X | OVERRUN_Y);

    // Release the held word with one idle cycle, then stall the next slot
    idle = overrun_seen[0] + 30;
    idle_planned[idle] = 1'b1;
    second = idle + 65;
    aim(second, 1'b1, STATUS, OVERRUN_X | OVERRUN_Y);
    repeat (4) @(negedge clk);
    stream_stop();
    meet("STATUS write clearing both flags", seen(write_seen, STATUS), "second overrun of X", overrun_seen[0]);
    meet("STATUS write clearing both flags", seen(write_seen, STATUS), "second overrun of Y", overrun_seen[1]);
    check_reg("STATUS after the meeting", STATUS, OVERRUN_X | OVERRUN_Y, OVERRUN_X | OVERRUN_Y);
    check_reg("OVERRUNS", OVERRUNS, 32'h0002_0002);

    // Clear without a meeting
    write_reg(STATUS, OVERRUN_X | OVERRUN_Y);
    check_reg("STATUS after a later clear", STATUS, 32'h0, OVERRUN_X | OVERRUN_Y);
  endtask

  // ---------------------------------------------------------------------------
  // Window reached with AUTO while the last words of a build wait
  // ---------------------------------------------------------------------------

  task automatic test_auto_last_word();
    int last;
    logic [31:0] status;

    begin_case("window counted with AUTO_X while the last word of a build waits");
    write_reg(CTRL, COUNT_X | AUTO_X);
    write_reg(BUILD, NOW_X);
    stream(slot(start_seen[0], 254) + 8, FOREVER);
    until_cycle(slot(start_seen[0], 255) + 1);
    if (last_word_seen[0] >= 0) fail("the last word was written before the window was counted");
    while (reach_seen[0] < 0 && cycle < slot(start_seen[0], 255) + 2000) @(negedge clk);
    if (reach_seen[0] < 0) fail("the window is never reached");
    note($sformatf("build started in cycle %0d, window reached in cycle %0d", start_seen[0], reach_seen[0]));

    // Write the last word, and read STATUS in the one cycle with BUSY_X low
    last = cycle + 6;
    idle_planned[last] = 1'b1;
    aim(last + 1, 1'b0, STATUS, 32'h0);
    status = handshake_data;
    stream_stop();
    meet("last word of X", last_word_seen[0], "window counted with AUTO_X", reach_at_last_word[0] ? last_word_seen[0] : -1);
    follow("last word of X", last_word_seen[0], "fall of BUSY_X", fall_seen[0], 1);
    follow("fall of BUSY_X", fall_seen[0], "start of the next build", start_seen[0], 0);
    follow("fall of BUSY_X", fall_seen[0], "rise of BUSY_X", rise_seen[0], 1);
    meet("STATUS read", seen(read_seen, STATUS), "fall of BUSY_X", fall_seen[0]);
    expect_value("STATUS read in the cycle after the last word", status, TABLE_VALID_X,
                 TABLE_VALID_X | BUSY_X | ARMED_X);
    check_reg("STATUS after the next build starts", STATUS, TABLE_VALID_X | BUSY_X,
              TABLE_VALID_X | BUSY_X | ARMED_X);
    check_reg("BUILDS", BUILDS, 32'h0000_0001);
    check_reg("IGNORED", IGNORED, 32'h0);
    check_reg("OVERRUNS", OVERRUNS, 32'h0000_0001);
    if (ignored_pulses[0] != 0) fail("a build request was counted as ignored");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string tests [$];
    string names;
    int limit_cycles;

    wrong = $test$plusargs("wrong");
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("test=%s", names)) names = "all";
    if (names == "all") begin
      tests = '{"data_completion", "valid_last_word", "fresh_window", "ctrl_stream", "overrun_clear",
                "auto_last_word"};
    end else begin
      tests.push_back(names);
    end
    limit_cycles = 400000;
    fork
      begin
        #(PERIOD_NS * limit_cycles);
        $fatal(1, "meet: watchdog: no end within %0d cycles", limit_cycles);
      end
    join_none

    $display("meet: %0d lanes, clk %0.3f ns%s%s", LANES, PERIOD_NS, wrong ? ", wrong expected values" : "",
             offset != 0 ? $sformatf(", aimed accesses moved by %0d cycles", offset) : "");
    forget();
    foreach (tests[i]) begin
      int errors_before;
      test_name = tests[i];
      wrong_pending = wrong;
      errors_before = errors;
      case (test_name)
        "data_completion": test_data_completion();
        "valid_last_word": test_valid_last_word();
        "fresh_window": test_fresh_window();
        "ctrl_stream": test_ctrl_stream();
        "overrun_clear": test_overrun_clear();
        "auto_last_word": test_auto_last_word();
        default: fail("unknown test");
      endcase
      note(errors == errors_before ? $sformatf("passed by cycle %0d", cycle) : $sformatf("%0d checks failed", errors - errors_before));
    end

    if (errors == 0) $display("MEET PASS %0d tests, %0d cycles", tests.size(), cycle);
    else $fatal(1, "MEET FAIL %0d errors", errors);
    $finish;
  end

endmodule
