// Demapper top-level testbench

module rabaul_hdm_tb;
  import hdm_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths: rst_n low for 11 clk cycles, ahb_hresetn sampled low at 3 hclk edges
  localparam int RST_N_MIN_CYCLES = 11;
  localparam int HRESETN_MIN_CYCLES = 3;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int SYNC_STAGES = 3;
  localparam int LATENCY = 8;
  localparam int LATENCY_GIVE_UP = 16;
  localparam int MAX_CAND = 9;
  localparam int READY_LOW_LIMIT = 8;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int BUILD_TIMEOUT_CYCLES = 26000;

  // Stream modes
  localparam int STREAM_OFF = 0;
  localparam int STREAM_RATE = 1;
  localparam int STREAM_FULL = 2;

  // Stream content
  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_KNOWN = 1;
  localparam int CONTENT_SWEEP = 2;
  localparam int CONTENT_REPLAY = 3;

  // Histogram model state
  localparam int HIST_EXACT = 0;
  localparam int HIST_LOG = 1;
  localparam int HIST_UNKNOWN = 2;

  // Memory command outcomes
  localparam int MEM_SERVED = 1;
  localparam int MEM_REFUSED = 2;
  localparam int MEM_STUCK = 3;

  // Bus response expectations
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  logic smp_valid = 1'b0;
  logic [16*LANES-1:0] smp_data = '0;
  logic [4*LANES-1:0] smp_dec = '0;
  wire llr_valid;
  wire [24*LANES-1:0] llr_data;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic foreign_hold = 1'b0;

  // Single slave: the interconnect returns the slave's own ready, unless another slave stretches
  assign ahb_hready = ahb_hreadyout & ~foreign_hold;

  rabaul_hdm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_dec(smp_dec),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  int monitor_errors;
  int monitor_longest_wait;

  hdm_ahb_monitor #(.READY_LOW_LIMIT(READY_LOW_LIMIT)) u_monitor (
    .hclk(ahb_hclk),
    .hresetn(ahb_hresetn),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hsize(ahb_hsize),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .errors(monitor_errors),
    .longest_wait(monitor_longest_wait)
  );

  // ---------------------------------------------------------------------------
  // Run options, random numbers, reporting
  // ---------------------------------------------------------------------------

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941;
  int period_ps = 941;
  real rst_n_min_ns = 10.351;
  real clk_offset_ns = 0.0;
  real hclk_offset_ns = 0.0;
  int errors = 0;

  longint unsigned stream_rng = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned test_rng = 64'hD1B5_4A32_D192_ED03;
  longint unsigned bus_rng = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned xorshift(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int stream_random(int range);
    stream_rng = xorshift(stream_rng);
    return int'((stream_rng >> 11) % longint'(range));
  endfunction

  function int test_random(int range);
    test_rng = xorshift(test_rng);
    return int'((test_rng >> 11) % longint'(range));
  endfunction

  function automatic logic [31:0] test_word();
    return {16'(test_random(65536)), 16'(test_random(65536))};
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) $display("ERROR %t %s", $realtime, message);
    if (errors == ERROR_PRINT_LIMIT) $display("ERROR %t further errors are counted, not printed", $realtime);
  endfunction

  function void note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Compute-side state: reset replica, pipeline queue, scoreboard
  // ---------------------------------------------------------------------------

  typedef struct packed {
    longint take_edge;
    logic [LANES-1:0][7:0] addr;
    logic [LANES-1:0][7:0] sample_i;
    logic [LANES-1:0][7:0] sample_q;
    logic [LANES-1:0][3:0] dec;
    logic [1:0][1:0] shift;
    logic flagged;
  } sample_t;

  longint cycle = 0;
  logic [SYNC_STAGES-1:0] sync_replica = '1;
  bit reset_seen = 1'b0;
  bit judge = 1'b0;
  longint first_edge = 0;
  longint rst_n_rise_edge = -1;
  int reset_releases = 0;
  realtime reset_change_time[$];
  bit reset_change_value[$];

  sample_t pipe_q[$];
  int max_latency = 0;
  longint valid_inputs = 0;
  longint valid_outputs = 0;
  longint checked_outputs = 0;
  longint nonzero_outputs = 0;
  longint unchecked_lanes = 0;
  longint first_output_edge = -1;
  longint first_capture_edge = -1;
  bit llr_held = 1'b0;
  logic [24*LANES-1:0] llr_last = '0;

  // Configuration the design holds, as the bench knows it
  logic [7:0] gain_eff[2];
  int shift_eff[2];
  bit count_eff[2];
  bit auto_eff[2];
  int window_takes = 256;

  // Tables, with the LLRs of each word at every shift
  table_t table_cur[LANES];
  bit table_known[LANES][WORDS];
  logic [3:0][23:0] cur_llr[LANES][WORDS];
  bit cur_llr_ok[LANES][WORDS];
  bit pol_valid[2];
  int valid_change[2];
  longint valid_change_edge[2];

  // Builds
  bit bld_active[2];
  bit bld_valid_before[2];
  int bld_ncand[2];
  table_t bld_cand[2][MAX_CAND];
  logic [3:0][23:0] cand_llr[2][MAX_CAND][WORDS];
  bit bld_alive[2][MAX_CAND];
  int bld_wlo[2][MAX_CAND];
  longint bld_done_edge[2];
  longint bld_switch_edge[2];
  int extra_left[2];
  table_t extra_hist[2];
  int extra_rr[2];

  // Histograms
  table_t hist_model[2];
  int hist_state[2];
  int rr_ptr[2];
  bit rr_known[2];
  int take_count[2];
  bit count_known[2];
  bit armed_eff[2];
  logic [15:0] log_addr[2][$];
  logic [7:0] log_dec[2][$];
  longint log_edge[2][$];
  int log_rr[2];
  longint window_edge[2];
  longint resume_edge[2];

  // Coverage of the datapath functions
  bit cover_on = 1'b0;
  int cover_correction[3][4];
  int cover_saturation[2];
  int cover_shift[4];
  int cover_entry_255 = 0;
  int cover_minimum = 0;

  // Stream control
  int stream_mode = STREAM_OFF;
  int stream_content = CONTENT_RANDOM;
  int idle_parity = -1;
  int start_parity = -1;
  int run_length = 0;
  int sweep_index = 0;
  int take_limit = -1;
  int take_limit_pol = 0;
  bit random_idle = 1'b0;
  logic [7:0] known_addr[LANES][$];
  int inverse_count[2][16];
  logic [7:0] inverse_x[2][16][256];
  logic [16*LANES-1:0] replay_data[$];
  logic [4*LANES-1:0] replay_dec[$];
  bit record_stream = 1'b0;
  logic [24*LANES-1:0] vector_expect[$];
  bit vectors_on = 1'b0;
  logic [16*LANES-1:0] record_data[$];
  logic [4*LANES-1:0] record_dec[$];

  function automatic void reset_change(bit value);
    reset_change_time.push_back($realtime - period_ns);
    reset_change_value.push_back(value);
  endfunction

  function automatic logic [3:0][23:0] word_llrs(word_t word);
    raw_llrs_t raw;
    logic [3:0][23:0] llrs;
    raw = raw_llrs(word);
    for (int shift = 0; shift < 4; shift++) llrs[shift] = scale_llrs(raw, shift);
    return llrs;
  endfunction

  function automatic void table_set(int lane, int word, word_t data);
    table_cur[lane][word] = data;
    table_known[lane][word] = 1'b1;
    cur_llr_ok[lane][word] = 1'b0;
  endfunction

  function automatic logic [23:0] cur_lane_llrs(int lane, int word, int shift);
    if (!cur_llr_ok[lane][word]) begin
      cur_llr[lane][word] = word_llrs(table_cur[lane][word]);
      cur_llr_ok[lane][word] = 1'b1;
    end
    return cur_llr[lane][word][shift];
  endfunction

  function automatic void candidate_llrs(int pol, int c);
    for (int w = 0; w < WORDS; w++) cand_llr[pol][c][w] = word_llrs(bld_cand[pol][c][w]);
  endfunction

  // Recompute the samples that reach each bin under a gain
  function automatic void set_inverse(int pol);
    for (int b = 0; b < 16; b++) inverse_count[pol][b] = 0;
    for (int x = -128; x < 128; x++) begin
      int b;
      b = quantize(8'(x), gain_eff[pol]);
      inverse_x[pol][b][inverse_count[pol][b]] = 8'(x);
      inverse_count[pol][b]++;
    end
  endfunction

  function automatic void model_defaults();
    for (int pol = 0; pol < 2; pol++) begin
      gain_eff[pol] = 8'h20;
      shift_eff[pol] = 0;
      count_eff[pol] = 1'b0;
      auto_eff[pol] = 1'b0;
      pol_valid[pol] = 1'b0;
      valid_change[pol] = 0;
      if (bld_active[pol]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_polarization(lane) == pol) begin
            for (int w = 0; w < WORDS; w++) table_known[lane][w] = 1'b0;
          end
        end
      end
      bld_active[pol] = 1'b0;
      extra_left[pol] = 0;
      for (int w = 0; w < WORDS; w++) hist_model[pol][w] = '0;
      hist_state[pol] = HIST_EXACT;
      rr_ptr[pol] = 0;
      rr_known[pol] = 1'b1;
      take_count[pol] = 0;
      count_known[pol] = 1'b1;
      armed_eff[pol] = 1'b0;
      log_addr[pol].delete();
      log_dec[pol].delete();
      log_edge[pol].delete();
      set_inverse(pol);
    end
    window_takes = 256;
  endfunction

  // Start a build of one polarization from its histogram as the bench holds it
  function automatic void build_begin(int pol);
    if (valid_change[pol] != 0 && valid_change_edge[pol] < cycle && pipe_q.size() == 0) begin
      pol_valid[pol] = (valid_change[pol] == 1);
      valid_change[pol] = 0;
    end
    if (valid_change[pol] != 0) fail($sformatf("bench: build of %s starts with its table-valid change unsettled", pol_name(pol)));
    bld_active[pol] = 1'b1;
    bld_valid_before[pol] = pol_valid[pol];
    bld_ncand[pol] = 1;
    build_table(hist_model[pol], bld_cand[pol][0]);
    candidate_llrs(pol, 0);
    bld_alive[pol][0] = 1'b1;
    bld_wlo[pol][0] = 0;
    bld_done_edge[pol] = 64'h7FFF_FFFF_FFFF_FFFF;
    bld_switch_edge[pol] = -1;
  endfunction

  function automatic void build_add_candidate(int pol);
    int c;
    c = bld_ncand[pol];
    if (c >= MAX_CAND) return;
    build_table(extra_hist[pol], bld_cand[pol][c]);
    candidate_llrs(pol, c);
    bld_alive[pol][c] = 1'b1;
    bld_wlo[pol][c] = 0;
    bld_ncand[pol] = c + 1;
  endfunction

  function automatic int alive_count(int pol);
    int count;
    count = 0;
    for (int c = 0; c < bld_ncand[pol]; c++) count += int'(bld_alive[pol][c]);
    return count;
  endfunction

  function automatic int first_alive(int pol);
    for (int c = 0; c < bld_ncand[pol]; c++) if (bld_alive[pol][c]) return c;
    return 0;
  endfunction

  // Make the surviving candidate the table of both lanes
  function automatic void build_commit(int pol);
    int c;
    c = first_alive(pol);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_polarization(lane) == pol) begin
        for (int w = 0; w < WORDS; w++) begin
          table_cur[lane][w] = bld_cand[pol][c][w];
          table_known[lane][w] = 1'b1;
          cur_llr[lane][w] = cand_llr[pol][c][w];
          cur_llr_ok[lane][w] = 1'b1;
        end
      end
    end
    pol_valid[pol] = 1'b1;
    bld_active[pol] = 1'b0;
    if (c > 0) note($sformatf("pol %s: the builder counted %0d more takes after the window", pol_name(pol), c));
  endfunction

  // One histogram take of a polarization
  function automatic void take(int pol, sample_t s);
    int lane;
    if (!rr_known[pol]) fail($sformatf("bench: take on %s with the lane order unknown after uncounted takes", pol_name(pol)));
    lane = pol * LANES_PER_POL + rr_ptr[pol];
    hist_model[pol][s.addr[lane]] = count_decision(hist_model[pol][s.addr[lane]], int'(s.dec[lane]));
    rr_ptr[pol] ^= 1;
    take_count[pol]++;
    if ((auto_eff[pol] || armed_eff[pol]) && count_known[pol] && take_count[pol] == window_takes) begin
      build_begin(pol);
      armed_eff[pol] = 1'b0;
      extra_left[pol] = MAX_CAND - 1;
      extra_hist[pol] = hist_model[pol];
      extra_rr[pol] = rr_ptr[pol];
      window_edge[pol] = s.take_edge;
      hist_state[pol] = HIST_LOG;
      log_addr[pol].delete();
      log_dec[pol].delete();
      log_edge[pol].delete();
      log_rr[pol] = rr_ptr[pol];
      count_known[pol] = 1'b0;
    end
  endfunction

  // A take the builder may still have let in after its start
  function automatic void extra_take(int pol, sample_t s);
    int lane;
    lane = pol * LANES_PER_POL + extra_rr[pol];
    extra_hist[pol][s.addr[lane]] = count_decision(extra_hist[pol][s.addr[lane]], int'(s.dec[lane]));
    extra_rr[pol] ^= 1;
    extra_left[pol]--;
    rr_known[pol] = 1'b0;
    build_add_candidate(pol);
  endfunction

  function automatic void histogram_sample(sample_t s);
    bit offered;
    offered = ((s.take_edge - first_edge) % 2) == 0;
    if (!offered) return;
    for (int pol = 0; pol < 2; pol++) begin
      if (!count_eff[pol]) continue;
      if (extra_left[pol] > 0) begin
        extra_take(pol, s);
      end else if (hist_state[pol] == HIST_EXACT) begin
        take(pol, s);
      end else begin
        rr_known[pol] = 1'b0;
      end
      if (hist_state[pol] == HIST_LOG) begin
        log_addr[pol].push_back({s.addr[pol*LANES_PER_POL+1], s.addr[pol*LANES_PER_POL]});
        log_dec[pol].push_back({s.dec[pol*LANES_PER_POL+1], s.dec[pol*LANES_PER_POL]});
        log_edge[pol].push_back(s.take_edge);
      end
    end
  endfunction

  // Expected LLRs of the lanes of one polarization under one hypothesis
  //   kind 0: zero LLRs, 1: current tables, 2: build candidate c with w words written
  function automatic void pol_expect(int pol, sample_t s, int kind, int c, int written,
                                     output logic [47:0] expected, output logic [47:0] mask);
    expected = '0;
    mask = '1;
    for (int k = 0; k < LANES_PER_POL; k++) begin
      int lane;
      int a;
      lane = pol * LANES_PER_POL + k;
      a = int'(s.addr[lane]);
      if (kind == 1) begin
        if (table_known[lane][a]) expected[24*k +: 24] = cur_lane_llrs(lane, a, int'(s.shift[pol]));
        else mask[24*k +: 24] = '0;
      end else if (kind == 2) begin
        if (written >= WORDS) begin
          expected[24*k +: 24] = cand_llr[pol][c][a][s.shift[pol]];
        end else if (bld_valid_before[pol]) begin
          if (a < written) expected[24*k +: 24] = cand_llr[pol][c][a][s.shift[pol]];
          else if (table_known[lane][a]) expected[24*k +: 24] = cur_lane_llrs(lane, a, int'(s.shift[pol]));
          else mask[24*k +: 24] = '0;
        end
      end
    end
  endfunction

  function automatic bit pol_match(int pol, sample_t s, logic [47:0] observed, int kind, int c, int written);
    logic [47:0] expected;
    logic [47:0] mask;
    pol_expect(pol, s, kind, c, written, expected, mask);
    return ((expected ^ observed) & mask) == '0;
  endfunction

  // Record which correction steps, entries and saturations a checked word exercised
  function automatic void cover_word(word_t word, int shift);
    cover_shift[shift]++;
    for (int p = 0; p < 16; p++) if (entry(word, p) == 255) cover_entry_255++;
    for (int b = 0; b < 4; b++) begin
      int m[2];
      for (int v = 0; v < 2; v++) begin
        int leaf[8];
        int level1[4];
        int level2[2];
        int count;
        count = 0;
        for (int p = 0; p < 16; p++) begin
          logic [3:0] lab;
          lab = point_label(p);
          if (int'(lab[b]) == v) begin
            leaf[count] = entry(word, p);
            count++;
          end
        end
        for (int i = 0; i < 4; i++) begin
          cover_step(0, leaf[2*i], leaf[2*i+1]);
          level1[i] = minstar(leaf[2*i], leaf[2*i+1]);
        end
        for (int i = 0; i < 2; i++) begin
          cover_step(1, level1[2*i], level1[2*i+1]);
          level2[i] = minstar(level1[2*i], level1[2*i+1]);
        end
        cover_step(2, level2[0], level2[1]);
        m[v] = minstar(level2[0], level2[1]);
        if (m[v] == -9) cover_minimum++;
      end
      begin
        int llr;
        llr = m[1] - m[0];
        if (scale(llr, shift) == 31 && (llr >> shift) > 31) cover_saturation[0]++;
        if (scale(llr, shift) == -31 && ((-llr) >> shift) > 31) cover_saturation[1]++;
      end
    end
  endfunction

  function automatic void cover_step(int level, int a, int b);
    int d;
    d = (a > b) ? a - b : b - a;
    if (d == 0) cover_correction[level][0]++;
    else if (d <= 3) cover_correction[level][1]++;
    else if (d <= 8) cover_correction[level][2]++;
    else cover_correction[level][3]++;
  endfunction

  function automatic string describe(int pol, sample_t s, logic [47:0] observed, logic [47:0] expected);
    string text;
    text = $sformatf("pol %s sample taken at edge %0d:", pol_name(pol), s.take_edge);
    for (int k = 0; k < LANES_PER_POL; k++) begin
      int lane;
      lane = pol * LANES_PER_POL + k;
      text = {text, $sformatf(" lane %0d I=%0d Q=%0d word %0d (bin %0d,%0d) shift %0d expected",
                              lane, $signed(s.sample_i[lane]), $signed(s.sample_q[lane]), s.addr[lane],
                              s.addr[lane] / 16, s.addr[lane] % 16, s.shift[pol])};
      for (int b = 0; b < 4; b++) text = {text, $sformatf(" %0d", signed6(expected[24*k + 6*b +: 6]))};
      text = {text, " observed"};
      for (int b = 0; b < 4; b++) text = {text, $sformatf(" %0d", signed6(observed[24*k + 6*b +: 6]))};
    end
    return text;
  endfunction

  // Check the LLRs of one polarization against every hypothesis the bench still holds
  function automatic void check_pol(int pol, sample_t s, logic [47:0] observed);
    logic [47:0] expected;
    logic [47:0] mask;
    int lane_base;
    lane_base = pol * LANES_PER_POL;
    if (observed != '0) nonzero_outputs++;

    if (bld_active[pol]) begin
      bit any;
      bit alive_before[MAX_CAND];
      // Zero LLRs before the last word of a build over an invalid table fit every candidate
      if (!bld_valid_before[pol] && observed == '0 && s.take_edge <= bld_done_edge[pol]) begin
        bit all_before;
        all_before = 1'b1;
        for (int c = 0; c < bld_ncand[pol]; c++) if (bld_alive[pol][c] && bld_wlo[pol][c] >= WORDS) all_before = 1'b0;
        if (all_before) return;
      end
      any = 1'b0;
      for (int c = 0; c < bld_ncand[pol]; c++) alive_before[c] = bld_alive[pol][c];
      for (int c = 0; c < bld_ncand[pol]; c++) begin
        int points[$];
        int wmin;
        bit found;
        if (!bld_alive[pol][c]) continue;
        wmin = bld_wlo[pol][c];
        if (s.take_edge > bld_done_edge[pol]) wmin = WORDS;
        points.push_back(wmin);
        for (int k = 0; k < LANES_PER_POL; k++) begin
          int a;
          a = int'(s.addr[lane_base + k]) + 1;
          if (a > wmin && a < WORDS) points.push_back(a);
        end
        if (wmin < WORDS) points.push_back(WORDS);
        points.sort();
        found = 1'b0;
        foreach (points[i]) begin
          if (!found && pol_match(pol, s, observed, 2, c, points[i])) begin
            found = 1'b1;
            bld_wlo[pol][c] = points[i];
          end
        end
        if (found) any = 1'b1;
        else bld_alive[pol][c] = 1'b0;
      end
      if (!any) begin
        for (int c = 0; c < bld_ncand[pol]; c++) bld_alive[pol][c] = alive_before[c];
        pol_expect(pol, s, 2, first_alive(pol),
                   (s.take_edge > bld_done_edge[pol]) ? WORDS : bld_wlo[pol][first_alive(pol)], expected, mask);
        fail({"LLR mismatch during a build, ", describe(pol, s, observed, expected),
              $sformatf(" (words up to %0d written, old table %s)", bld_wlo[pol][first_alive(pol)],
                        pol_match(pol, s, observed, 1, 0, 0) ? "fits" : "does not fit")});
        return;
      end
      if (bld_switch_edge[pol] < 0) begin
        for (int c = 0; c < bld_ncand[pol]; c++) begin
          if (bld_alive[pol][c] && bld_wlo[pol][c] >= WORDS) bld_switch_edge[pol] = s.take_edge;
        end
      end
      if (alive_count(pol) == 1) begin
        int c;
        c = first_alive(pol);
        if (bld_wlo[pol][c] >= WORDS) begin
          build_commit(pol);
          note($sformatf("pol %s: built table in use from the sample taken at edge %0d", pol_name(pol), s.take_edge));
        end
      end
      return;
    end

    if (valid_change[pol] != 0) begin
      bit after;
      bit old_match;
      bit new_match;
      after = (valid_change[pol] == 1);
      old_match = pol_match(pol, s, observed, pol_valid[pol] ? 1 : 0, 0, 0);
      new_match = pol_match(pol, s, observed, after ? 1 : 0, 0, 0);
      if (s.take_edge > valid_change_edge[pol]) old_match = 1'b0;
      if (!old_match && !new_match) begin
        pol_expect(pol, s, after ? 1 : 0, 0, 0, expected, mask);
        fail({"LLR mismatch around a table-valid change, ", describe(pol, s, observed, expected)});
      end else if (new_match && !old_match) begin
        pol_valid[pol] = after;
        valid_change[pol] = 0;
      end
      return;
    end

    pol_expect(pol, s, pol_valid[pol] ? 1 : 0, 0, 0, expected, mask);
    if (((expected ^ observed) & mask) != '0) begin
      fail({"LLR mismatch, ", describe(pol, s, observed, expected)});
    end else begin
      checked_outputs++;
      for (int k = 0; k < LANES_PER_POL; k++) begin
        int lane;
        lane = lane_base + k;
        if (mask[24*k]) begin
          if (pol_valid[pol] && cover_on) cover_word(table_cur[lane][s.addr[lane]], int'(s.shift[pol]));
        end else begin
          unchecked_lanes++;
        end
      end
    end
  endfunction

  function automatic void check_output(sample_t s, logic [24*LANES-1:0] observed);
    for (int pol = 0; pol < 2; pol++) check_pol(pol, s, observed[48*pol +: 48]);
  endfunction

  // Scoreboard reaction to the compute reset as the design sees it
  function automatic void compute_reset_seen();
    for (int i = pipe_q.size() - 1; i >= 0; i--) begin
      if (pipe_q[i].take_edge >= cycle - (LATENCY - 1)) pipe_q.delete(i);
    end
  endfunction

  // Build the next stimulus word
  function automatic void next_sample(output logic valid, output logic [16*LANES-1:0] data,
                                      output logic [4*LANES-1:0] dec);
    longint n_next;
    bit offered;
    n_next = cycle + 1 - first_edge;
    offered = (n_next % 2) == 0;
    for (int i = 0; i < LANES; i++) data[16*i +: 16] = 16'(stream_random(65536));
    dec = 16'(stream_random(65536));
    valid = 1'b0;

    if (stream_mode == STREAM_OFF) return;
    if (start_parity >= 0) begin
      if (int'(n_next % 2) != start_parity) return;
      start_parity = -1;
    end
    if (take_limit >= 0 && offered && count_eff[take_limit_pol] && take_count[take_limit_pol] >= take_limit) begin
      stream_mode = STREAM_OFF;
      take_limit = -1;
      return;
    end
    if (stream_mode == STREAM_RATE) begin
      bit idle;
      idle = (run_length >= 63);
      if (run_length == 62 && idle_parity >= 0 && int'(n_next % 2) == idle_parity) idle = 1'b1;
      if (random_idle && stream_random(8) == 0) idle = 1'b1;
      if (idle) begin
        run_length = 0;
        return;
      end
      run_length++;
    end
    valid = 1'b1;

    if (stream_content == CONTENT_REPLAY) begin
      if (replay_data.size() == 0) begin
        valid = 1'b0;
        stream_mode = STREAM_OFF;
        return;
      end
      data = replay_data.pop_front();
      dec = replay_dec.pop_front();
      return;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int pol;
      int bi;
      int bq;
      logic [7:0] xi;
      logic [7:0] xq;
      int point;
      pol = lane_polarization(lane);
      if (stream_content == CONTENT_RANDOM) begin
        xi = 8'(stream_random(256));
        xq = 8'(stream_random(256));
      end else begin
        if (stream_content == CONTENT_SWEEP) begin
          int a;
          a = (sweep_index + lane * 64) % WORDS;
          bi = a / 16;
          bq = a % 16;
        end else begin
          int tries;
          tries = 0;
          do begin
            int a;
            a = int'(known_addr[lane][stream_random(known_addr[lane].size())]);
            bi = a / 16;
            bq = a % 16;
            tries++;
          end while ((inverse_count[pol][bi] == 0 || inverse_count[pol][bq] == 0) && tries < 1000);
        end
        if (inverse_count[pol][bi] == 0 || inverse_count[pol][bq] == 0) begin
          xi = 8'(stream_random(256));
          xq = 8'(stream_random(256));
        end else begin
          xi = inverse_x[pol][bi][stream_random(inverse_count[pol][bi])];
          xq = inverse_x[pol][bq][stream_random(inverse_count[pol][bq])];
        end
      end
      bi = quantize(xi, gain_eff[pol]);
      bq = quantize(xq, gain_eff[pol]);
      if (stream_random(4) != 0) point = (bi / 4) * 4 + bq / 4;
      else point = stream_random(16);
      data[16*lane +: 16] = {xq, xi};
      dec[4*lane +: 4] = 4'(point);
    end
    sweep_index++;
    if (record_stream) begin
      record_data.push_back(data);
      record_dec.push_back(dec);
    end
  endfunction

  // Every compute edge: judge the outputs, follow the reset, capture the inputs, drive the next sample
  always @(posedge clk) begin
    bit reset_now;
    logic valid_next;
    logic [16*LANES-1:0] data_next;
    logic [4*LANES-1:0] dec_next;
    cycle++;
    reset_now = test_mode ? !rst_n : !sync_replica[SYNC_STAGES-1];

    // Judge the output register
    if (judge) begin
      if (llr_valid === 1'b1) begin
        valid_outputs++;
        if (first_output_edge < 0 && !reset_now) first_output_edge = cycle;
        if (pipe_q.size() == 0 || pipe_q[0].take_edge >= cycle) begin
          fail($sformatf("llr_valid at edge %0d with no sample in flight", cycle));
        end else begin
          sample_t s;
          int latency;
          s = pipe_q.pop_front();
          latency = int'(cycle - s.take_edge);
          if (latency > max_latency) max_latency = latency;
          if (latency != LATENCY) begin
            fail($sformatf("sample taken at edge %0d left at edge %0d, latency %0d, expected %0d",
                           s.take_edge, cycle, latency, LATENCY));
          end
          check_output(s, llr_data);
          if (vectors_on) begin
            if (vector_expect.size() == 0) fail("output beyond the vector list");
            else begin
              logic [24*LANES-1:0] expected;
              expected = vector_expect.pop_front();
              if (llr_data !== expected) begin
                fail($sformatf("vector output at edge %0d: llr_data 0x%024h, vector file 0x%024h", cycle, llr_data,
                               expected));
              end
            end
          end
        end
        llr_last = llr_data;
        llr_held = !reset_now;
      end else if (llr_valid !== 1'b0) begin
        fail($sformatf("llr_valid unknown at edge %0d", cycle));
      end else if (llr_held && llr_data !== llr_last) begin
        fail($sformatf("llr_data changed at edge %0d with llr_valid low: 0x%024h, held 0x%024h", cycle, llr_data,
                       llr_last));
        llr_last = llr_data;
      end
      while (pipe_q.size() > 0 && cycle - pipe_q[0].take_edge >= LATENCY) begin
        if (!pipe_q[0].flagged) begin
          fail($sformatf("no llr_valid at edge %0d for the sample taken at edge %0d",
                         pipe_q[0].take_edge + LATENCY, pipe_q[0].take_edge));
          pipe_q[0].flagged = 1'b1;
        end
        if (cycle - pipe_q[0].take_edge >= LATENCY_GIVE_UP) void'(pipe_q.pop_front());
        else break;
      end
    end

    // Follow the reset synchronizer
    if (reset_now) begin
      if (!reset_seen) begin
        reset_change(1'b1);
        model_defaults();
      end
      compute_reset_seen();
      judge = 1'b1;
      llr_held = 1'b0;
    end else if (reset_seen) begin
      reset_change(1'b0);
      first_edge = cycle;
      reset_releases++;
      first_capture_edge = -1;
      first_output_edge = -1;
      run_length = 0;
    end
    reset_seen = reset_now;
    sync_replica = {sync_replica[SYNC_STAGES-2:0], rst_n};

    // Capture the sample the design takes at this edge
    if (!reset_now && judge && smp_valid === 1'b1) begin
      sample_t s;
      s.take_edge = cycle;
      s.flagged = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        int pol;
        pol = lane_polarization(lane);
        s.sample_i[lane] = smp_data[16*lane +: 8];
        s.sample_q[lane] = smp_data[16*lane + 8 +: 8];
        s.dec[lane] = smp_dec[4*lane +: 4];
        s.addr[lane] = 8'(quantize(s.sample_i[lane], gain_eff[pol]) * 16 + quantize(s.sample_q[lane], gain_eff[pol]));
      end
      s.shift[0] = 2'(shift_eff[0]);
      s.shift[1] = 2'(shift_eff[1]);
      pipe_q.push_back(s);
      valid_inputs++;
      if (first_capture_edge < 0) first_capture_edge = cycle;
      histogram_sample(s);
    end

    // Drive the next sample
    next_sample(valid_next, data_next, dec_next);
    smp_valid <= valid_next;
    smp_data <= data_next;
    smp_dec <= dec_next;
  end

  // Print the bus ports at every hclk edge up to +trace_bus_ns
  real trace_bus_ns = 0.0;
  always @(posedge ahb_hclk) begin
    if ($realtime < trace_bus_ns) begin
      $display("%t bus: hresetn %b hsel %b htrans %0d hwrite %b hsize %0d haddr %03h hwdata %08h hready %b hreadyout %b hresp %b hrdata %08h",
               $realtime, ahb_hresetn, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_haddr, ahb_hwdata, ahb_hready,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Bus master
  // ---------------------------------------------------------------------------

  localparam int SEQ_MAX = 16;
  logic seq_sel[SEQ_MAX];
  logic [1:0] seq_trans[SEQ_MAX];
  logic seq_write[SEQ_MAX];
  logic [2:0] seq_size[SEQ_MAX];
  logic [11:0] seq_addr[SEQ_MAX];
  logic [31:0] seq_wdata[SEQ_MAX];
  int seq_foreign[SEQ_MAX];
  logic [31:0] seq_rdata[SEQ_MAX];
  logic seq_error[SEQ_MAX];
  realtime seq_accept_time[SEQ_MAX];
  realtime seq_end_time[SEQ_MAX];
  bit seq_aborted;
  bit bus_address_now = 1'b0;

  // Bus inputs change this long after a rising hclk edge, so that no simulator can let a flop take
  // them at the edge that launched them
  localparam real DRIVE_DELAY_NS = 0.2;

  task automatic drive_address(int index);
    ahb_hsel = seq_sel[index];
    ahb_htrans = seq_trans[index];
    ahb_hwrite = seq_write[index];
    ahb_hsize = seq_size[index];
    ahb_haddr = seq_addr[index];
  endtask

  // Drive IDLE with an address, direction and size of no meaning
  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    bus_rng = xorshift(bus_rng);
    ahb_hwrite = bus_rng[20];
    ahb_haddr = bus_rng[43:32];
    ahb_hsize = bus_rng[50:48];
  endtask

  // Hand a sequence to the master process and wait for it. The master runs as one process, so its
  // code is built once and not at every call.
  int bus_request = 0;

  task automatic ahb_run(int count);
    bus_request = count;
    wait (bus_request == 0);
  endtask

  // Run a pipelined sequence of transfers; the first address phase is driven at the next hclk edge
  // unless bus_address_now asks for the current time step
  task automatic ahb_master();
    int count;
    int addr_index;
    int data_index;
    int foreign_left;
    int guard;
    logic ready;
    logic [31:0] rdata;
    logic resp;
    logic resetn;
    realtime edge_time;
    wait (bus_request > 0);
    count = bus_request;
    seq_aborted = 1'b0;
    addr_index = 0;
    data_index = -1;
    foreign_left = 0;
    guard = 0;
    if (!bus_address_now) begin
      @(posedge ahb_hclk);
      #(DRIVE_DELAY_NS);
    end
    bus_address_now = 1'b0;
    drive_address(0);
    forever begin
      // Sample at the edge, drive a little later
      @(posedge ahb_hclk);
      edge_time = $realtime;
      ready = ahb_hready;
      rdata = ahb_hrdata;
      resp = ahb_hresp;
      resetn = ahb_hresetn;
      #(DRIVE_DELAY_NS);
      guard++;
      if (!resetn || guard > 400) begin
        if (guard > 400) fail("bus transfer did not finish");
        drive_idle();
        foreign_hold = 1'b0;
        seq_aborted = 1'b1;
        bus_request = 0;
        return;
      end
      if (ready) begin
        if (data_index >= 0) begin
          seq_rdata[data_index] = rdata;
          seq_error[data_index] = resp;
          seq_end_time[data_index] = edge_time;
        end
        if (addr_index >= count) break;
        data_index = addr_index;
        seq_accept_time[data_index] = edge_time;
        addr_index++;
        ahb_hwdata = seq_wdata[data_index];
        foreign_left = seq_sel[data_index] ? 0 : seq_foreign[data_index];
        foreign_hold = (foreign_left > 0);
        if (addr_index < count) drive_address(addr_index);
        else drive_idle();
      end else if (foreign_left > 0) begin
        foreign_left--;
        foreign_hold = (foreign_left > 0);
      end
    end
    bus_request = 0;
  endtask

  function automatic void seq_set(int index, logic sel, logic [1:0] trans, logic write, logic [2:0] size,
                                  logic [11:0] addr, logic [31:0] wdata);
    seq_sel[index] = sel;
    seq_trans[index] = trans;
    seq_write[index] = write;
    seq_size[index] = size;
    seq_addr[index] = addr;
    seq_wdata[index] = wdata;
    seq_foreign[index] = 0;
    seq_error[index] = 1'b0;
    seq_rdata[index] = '0;
  endfunction

  task automatic bus_access(logic write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    seq_set(0, 1'b1, 2'b10, write, 3'd2, addr, wdata);
    ahb_run(1);
    rdata = seq_rdata[0];
    error = seq_error[0] | seq_aborted;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bus_access(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with ERROR", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    bus_access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with ERROR", addr));
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data,
                     expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register and memory access tasks
  // ---------------------------------------------------------------------------

  logic [31:0] ctrl_value = '0;
  logic [31:0] cfg_value[2] = '{CFG_RESET, CFG_RESET};

  task automatic hclk_wait(int count);
    repeat (count) @(posedge ahb_hclk);
  endtask

  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic stream_start(int mode, int content);
    stream_content = content;
    run_length = 0;
    stream_mode = mode;
  endtask

  // Stop the stream and wait until every sample in flight has left
  task automatic stream_drain();
    stream_mode = STREAM_OFF;
    clk_wait(2);
    while (pipe_q.size() > 0) clk_wait(1);
    clk_wait(2);
  endtask

  // Change CFG only with the pipeline empty, so every sample sees one setting
  task automatic set_cfg(int pol, int gain, int shift);
    logic [31:0] value;
    value = {22'd0, 2'(shift), 8'(gain)};
    if (stream_mode != STREAM_OFF || pipe_q.size() != 0) stream_drain();
    reg_write(pol == 0 ? REG_CFG_X : REG_CFG_Y, value);
    cfg_value[pol] = value;
    gain_eff[pol] = 8'(gain);
    shift_eff[pol] = shift;
    set_inverse(pol);
  endtask

  // Change CTRL; a change of the count bits needs an empty pipeline
  task automatic set_ctrl(logic [31:0] value);
    bit count_change;
    count_change = (value[1:0] != ctrl_value[1:0]);
    if (count_change && (stream_mode != STREAM_OFF || pipe_q.size() != 0)) stream_drain();
    reg_write(REG_CTRL, value);
    ctrl_value = value;
    for (int pol = 0; pol < 2; pol++) begin
      count_eff[pol] = value[CTRL_COUNT + pol];
      auto_eff[pol] = value[CTRL_AUTO + pol];
    end
    window_takes = 256 << value[CTRL_WINDOW +: 4];
  endtask

  function automatic logic [31:0] ctrl_word(bit count_x, bit count_y, bit auto_x, bit auto_y, int window);
    return {20'd0, 4'(window), 4'd0, auto_y, auto_x, count_y, count_x};
  endfunction

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic status_wait(logic [31:0] mask, logic [31:0] value, int timeout_cycles, string what,
                             output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      status_read(status);
      if ((status & mask) == value) return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS 0x%08h never matched 0x%08h under mask 0x%08h within %0d cycles", what,
                       status, value, mask, timeout_cycles));
        return;
      end
      hclk_wait(16);
    end
  endtask

  int mem_first_busy = 0;

  task automatic mem_wait(output int outcome);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      status_read(status);
      if (polls == 0) mem_first_busy = status[ST_MEM_BUSY];
      if (!status[ST_MEM_BUSY]) break;
      polls++;
      if (polls > 600) begin
        outcome = MEM_STUCK;
        return;
      end
    end
    if (status[ST_MEM_DONE] && !status[ST_MEM_REFUSED]) outcome = MEM_SERVED;
    else if (status[ST_MEM_REFUSED] && !status[ST_MEM_DONE]) outcome = MEM_REFUSED;
    else begin
      fail($sformatf("memory command ended with STATUS 0x%08h (MEM_DONE and MEM_REFUSED both %0d)", status,
                     status[ST_MEM_DONE]));
      outcome = MEM_REFUSED;
    end
  endtask

  task automatic mem_issue(int target, int word, bit write, word_t data);
    reg_write(REG_MEM_ADDR, {20'd0, 4'(target), 8'(word)});
    if (write) for (int i = 0; i < 4; i++) reg_write(REG_MEM_DATA0 + 12'(4 * i), data[32*i +: 32]);
    reg_write(REG_MEM_CMD, {31'd0, write});
  endtask

  task automatic mem_data_read(output word_t data);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      reg_read(REG_MEM_DATA0 + 12'(4 * i), value);
      data[32*i +: 32] = value;
    end
  endtask

  function automatic string target_name(int target);
    if (target < LANES) return $sformatf("lane %0d table", target);
    if (target == TARGET_HIST) return "histogram X";
    if (target == TARGET_HIST + 1) return "histogram Y";
    return $sformatf("target %0d", target);
  endfunction

  // Issue one memory command and check its outcome
  task automatic mem_command(int target, int word, bit write, word_t data, int expected, string what,
                             output word_t rdata, output int outcome);
    mem_issue(target, word, write, data);
    mem_wait(outcome);
    rdata = '0;
    if (outcome == MEM_STUCK) begin
      fail($sformatf("%s: %s %s of word %0d stayed MEM_BUSY", what, target_name(target),
                     write ? "write" : "read", word));
      return;
    end
    if (expected != 0 && outcome != expected) begin
      fail($sformatf("%s: %s %s of word %0d was %s, expected %s", what, target_name(target),
                     write ? "write" : "read", word, outcome == MEM_SERVED ? "served" : "refused",
                     expected == MEM_SERVED ? "served" : "refused"));
    end
    if (expected == MEM_REFUSED && outcome == MEM_REFUSED && mem_first_busy) begin
      fail($sformatf("%s: %s command refused as it started showed MEM_BUSY", what, target_name(target)));
    end
    if (outcome == MEM_SERVED && !write) mem_data_read(rdata);
    if (outcome == MEM_SERVED && write) begin
      if (target < LANES) begin
        table_set(target, word, data);
      end else if (target == TARGET_HIST || target == TARGET_HIST + 1) begin
        hist_model[target - TARGET_HIST][word] = data;
      end
    end
  endtask

  // Read a table word and compare it with the bench's table
  task automatic table_readback(int lane, int word, int expected, string what);
    word_t data;
    int outcome;
    int pol;
    mem_command(lane, word, 1'b0, '0, expected, what, data, outcome);
    if (outcome != MEM_SERVED) return;
    pol = lane_polarization(lane);
    if (bld_active[pol] && bld_done_edge[pol] < cycle) begin
      bit any;
      any = 1'b0;
      for (int c = 0; c < bld_ncand[pol]; c++) if (bld_alive[pol][c] && bld_cand[pol][c][word] == data) any = 1'b1;
      if (!any) begin
        fail($sformatf("%s: lane %0d word %0d read 0x%032h, expected 0x%032h", what, lane, word, data,
                       bld_cand[pol][first_alive(pol)][word]));
      end else begin
        for (int c = 0; c < bld_ncand[pol]; c++) if (bld_cand[pol][c][word] != data) bld_alive[pol][c] = 1'b0;
        if (alive_count(pol) == 1) build_commit(pol);
      end
    end else if (!bld_active[pol] && table_known[lane][word] && table_cur[lane][word] != data) begin
      fail($sformatf("%s: lane %0d word %0d read 0x%032h, expected 0x%032h", what, lane, word, data,
                     table_cur[lane][word]));
    end
  endtask

  // Read back the words where the candidate tables of a finished build still differ
  task automatic build_resolve(int pol, string what);
    for (int w = 0; w < WORDS && bld_active[pol]; w++) begin
      bit differ;
      differ = 1'b0;
      for (int c = 0; c < bld_ncand[pol]; c++) begin
        if (bld_alive[pol][c] && bld_cand[pol][c][w] != bld_cand[pol][first_alive(pol)][w]) differ = 1'b1;
      end
      if (differ) begin
        for (int k = 0; k < LANES_PER_POL; k++) table_readback(pol * LANES_PER_POL + k, w, MEM_SERVED, what);
      end
    end
    if (bld_active[pol]) begin
      note($sformatf("pol %s: the %0d remaining candidate tables are equal", pol_name(pol), alive_count(pol)));
      build_commit(pol);
    end
  endtask

  task automatic hist_readback(int pol, int word, string what);
    word_t data;
    int outcome;
    mem_command(TARGET_HIST + pol, word, 1'b0, '0, MEM_SERVED, what, data, outcome);
    if (outcome != MEM_SERVED) return;
    if (hist_state[pol] == HIST_EXACT && hist_model[pol][word] != data) begin
      fail($sformatf("%s: histogram %s word %0d read 0x%032h, expected 0x%032h", what, pol_name(pol), word,
                     data, hist_model[pol][word]));
    end
  endtask

  // Start a build at once from the histogram as the bench holds it
  function automatic void build_now(int pol);
    build_begin(pol);
    armed_eff[pol] = 1'b0;
    hist_state[pol] = HIST_LOG;
    log_addr[pol].delete();
    log_dec[pol].delete();
    log_edge[pol].delete();
    log_rr[pol] = rr_ptr[pol];
    count_known[pol] = 1'b0;
  endfunction

  // Issue BUILD bits; NOW requests take their histogram snapshot here
  task automatic build_request(logic [31:0] bits, bit ignored = 1'b0);
    for (int pol = 0; pol < 2 && !ignored; pol++) begin
      if (bits[BUILD_NOW + pol]) build_now(pol);
      if (bits[BUILD_FRESH + pol] && !bits[BUILD_NOW + pol]) begin
        for (int w = 0; w < WORDS; w++) hist_model[pol][w] = '0;
        hist_state[pol] = HIST_EXACT;
        take_count[pol] = 0;
        count_known[pol] = 1'b1;
        armed_eff[pol] = 1'b1;
      end
      if (bits[BUILD_VALID + pol]) begin
        valid_change[pol] = 1;
        valid_change_edge[pol] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      if (bits[BUILD_INVALID + pol]) begin
        valid_change[pol] = 2;
        valid_change_edge[pol] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    reg_write(REG_BUILD, bits);
    for (int pol = 0; pol < 2; pol++) begin
      if (bits[BUILD_VALID + pol] || bits[BUILD_INVALID + pol]) valid_change_edge[pol] = cycle;
    end
  endtask

  // The build has been seen busy: takes after this point cannot have reached it
  function automatic void build_seen_started(int pol);
    extra_left[pol] = 0;
  endfunction

  function automatic void build_seen_done(int pol);
    if (bld_active[pol]) bld_done_edge[pol] = cycle;
  endfunction

  // Wait for the builds of the polarizations in pol_mask to start and finish
  task automatic builds_follow(int pol_mask, string what);
    logic [31:0] status;
    logic [31:0] busy_mask;
    busy_mask = 32'(pol_mask) << ST_BUSY;
    status_wait(busy_mask, busy_mask, 3000, {what, ": builds start"}, status);
    for (int pol = 0; pol < 2; pol++) if (pol_mask[pol]) build_seen_started(pol);
    note("build running");
  endtask

  task automatic builds_finish(int pol_mask, string what);
    logic [31:0] status;
    logic [31:0] busy_mask;
    busy_mask = 32'(pol_mask) << ST_BUSY;
    status_wait(busy_mask, 32'd0, BUILD_TIMEOUT_CYCLES, {what, ": builds finish"}, status);
    for (int pol = 0; pol < 2; pol++) if (pol_mask[pol]) build_seen_done(pol);
    note("build finished");
  endtask

  // Read STATUS and BUILDS back to back until both builds end. Both must have been started by one write
  // over invalid tables.
  task automatic builds_end_reads(logic [31:0] builds_before, string what);
    logic [31:0] builds_after;
    logic [31:0] builds_last;
    int pairs;
    builds_after = builds_before + 32'h0001_0001;
    builds_last = builds_before;
    pairs = 0;
    forever begin
      logic [31:0] status;
      logic [31:0] builds;
      seq_set(0, 1'b1, 2'b10, 1'b0, 3'd2, REG_STATUS, '0);
      seq_set(1, 1'b1, 2'b10, 1'b0, 3'd2, REG_BUILDS, '0);
      ahb_run(2);
      pairs++;
      status = seq_rdata[0];
      builds = seq_rdata[1];
      if (seq_aborted || seq_error[0] || seq_error[1]) begin
        fail($sformatf("%s: STATUS or BUILDS read ended with ERROR", what));
        return;
      end
      if (status[ST_BUSY] != status[ST_BUSY + 1]) fail($sformatf("%s: builds started together do not end together, STATUS 0x%08h", what, status));
      for (int pol = 0; pol < 2; pol++) begin
        if (status[ST_TABLE_VALID + pol] == status[ST_BUSY + pol]) begin
          fail($sformatf("%s: STATUS 0x%08h shows table %s valid while busy or invalid once idle", what, status, pol_name(pol)));
        end
      end
      if (status[ST_BUSY +: 2] != 2'b00 && builds_last != builds_before) begin
        fail($sformatf("%s: BUILDS read 0x%08h before STATUS 0x%08h that still shows the builds running", what, builds_last, status));
      end
      if (status[ST_BUSY +: 2] == 2'b00) begin
        if (builds != builds_after) fail($sformatf("%s: BUILDS 0x%08h after STATUS showed the builds ended, expected 0x%08h", what, builds, builds_after));
        note($sformatf("builds seen ending after %0d pairs of reads", pairs));
        return;
      end
      if (builds != builds_before && builds != builds_after) fail($sformatf("%s: BUILDS 0x%08h during the builds", what, builds));
      builds_last = builds;
      if (pairs > 2000) begin
        fail($sformatf("%s: builds did not end", what));
        return;
      end
    end
  endtask

  // Read the whole histogram of a polarization back and explain it by the takes logged since a build began
  task automatic hist_infer(int pol, string what);
    table_t readback;
    longint total;
    int start;
    int rr;
    table_t expected;
    for (int w = 0; w < WORDS; w++) begin
      int outcome;
      mem_command(TARGET_HIST + pol, w, 1'b0, '0, MEM_SERVED, what, readback[w], outcome);
    end
    total = 0;
    for (int w = 0; w < WORDS; w++) for (int p = 0; p < 16; p++) total += entry(readback[w], p);
    if (total > log_addr[pol].size()) begin
      fail($sformatf("%s: histogram %s holds %0d counts, more than the %0d samples offered", what, pol_name(pol),
                     total, log_addr[pol].size()));
      return;
    end
    start = log_addr[pol].size() - int'(total);
    rr = log_rr[pol];
    for (int w = 0; w < WORDS; w++) expected[w] = '0;
    for (int i = start; i < log_addr[pol].size(); i++) begin
      int a;
      int d;
      a = int'(log_addr[pol][i][8*rr +: 8]);
      d = int'(log_dec[pol][i][4*rr +: 4]);
      expected[a] = count_decision(expected[a], d);
      rr ^= 1;
    end
    for (int w = 0; w < WORDS; w++) begin
      if (expected[w] != readback[w]) begin
        fail($sformatf("%s: histogram %s word %0d read 0x%032h, expected 0x%032h (counting resumed at the sample taken at edge %0d)",
                       what, pol_name(pol), w, readback[w], expected[w],
                       (start < log_edge[pol].size()) ? log_edge[pol][start] : -1));
      end
    end
    if (start < log_edge[pol].size() && bld_done_edge[pol] < cycle && log_edge[pol][start] > bld_done_edge[pol]) begin
      fail($sformatf("%s: histogram %s counting resumed at edge %0d, after the build had ended by edge %0d", what,
                     pol_name(pol), log_edge[pol][start], bld_done_edge[pol]));
    end
    resume_edge[pol] = (start < log_edge[pol].size()) ? log_edge[pol][start] : -1;
    if (start < log_edge[pol].size()) begin
      note($sformatf("histogram %s: %0d takes, counting resumed with the sample taken at edge %0d (%0d offered samples skipped during the build)",
                     pol_name(pol), total, log_edge[pol][start], start));
    end
    hist_model[pol] = expected;
    rr_ptr[pol] = rr;
    rr_known[pol] = 1'b1;
    hist_state[pol] = HIST_EXACT;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Time of the next compute edge after now
  function automatic realtime next_clk_edge();
    realtime t;
    longint k;
    t = $realtime;
    k = longint'($floor((t - clk_offset_ns) / period_ns)) + 1;
    return clk_offset_ns + real'(k) * period_ns;
  endfunction

  // Move to a point well between compute edges
  task automatic clk_mid_cycle();
    realtime edge_time;
    edge_time = next_clk_edge();
    #(edge_time - $realtime + period_ns * 0.45);
  endtask

  // Hold rst_n low for low_ns, with both edges between compute edges
  task automatic rst_n_pulse(real low_ns);
    realtime rise;
    realtime edge_time;
    real phase;
    clk_mid_cycle();
    rst_n = 1'b0;
    rise = $realtime + low_ns;
    edge_time = next_clk_edge();
    while (edge_time < rise) edge_time += period_ns;
    phase = (edge_time - rise) / period_ns;
    if (phase < 0.1) rise += period_ns * 0.2;
    else if (phase > 0.9) rise += period_ns * 0.15;
    #(rise - $realtime);
    rst_n = 1'b1;
    rst_n_rise_edge = cycle;
  endtask

  // Hold ahb_hresetn low for the given number of hclk edges, released on an edge
  task automatic hresetn_pulse(int edges, bit address_with_release);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b0;
    drive_idle();
    repeat (edges) @(posedge ahb_hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    bus_address_now = address_with_release;
  endtask

  // Wait until the fabric side has surely seen the end of the compute reset
  task automatic compute_reset_settle();
    while (reset_seen || !judge) clk_wait(1);
    hclk_wait(4);
  endtask

  // Table, histogram and register state the bench expects right after a compute reset
  function automatic void bench_defaults_after_reset();
    ctrl_value = '0;
    cfg_value[0] = CFG_RESET;
    cfg_value[1] = CFG_RESET;
  endfunction

  task automatic check_defaults(string what, bit skip_data1 = 1'b0);
    reg_check(REG_ID, ID_VALUE, '1, what);
    reg_check(REG_CTRL, 32'd0, '1, what);
    reg_check(REG_CFG_X, CFG_RESET, '1, what);
    reg_check(REG_CFG_Y, CFG_RESET, '1, what);
    reg_check(REG_STATUS, 32'd0, '1, what);
    reg_check(REG_BUILDS, 32'd0, '1, what);
    reg_check(REG_IGNORED, 32'd0, '1, what);
    reg_check(REG_OVERRUNS, 32'd0, '1, what);
    reg_check(REG_MEM_ADDR, 32'd0, '1, what);
    for (int i = 0; i < 4; i++) if (i != 1 || !skip_data1) reg_check(REG_MEM_DATA0 + 12'(4 * i), 32'd0, '1, what);
  endtask

  // Rising hclk edges in (t0, t1]
  function automatic longint hclk_edges(realtime t0, realtime t1);
    longint offset;
    longint a;
    longint b;
    offset = longint'(hclk_offset_ns * 1000.0);
    a = longint'(t0 * 1000.0) - offset;
    b = longint'(t1 * 1000.0) - offset;
    a = (a < 0) ? 0 : a / 2500 + 1;
    b = (b < 0) ? 0 : b / 2500 + 1;
    return b - a;
  endfunction

  // Response a transfer must get from the compute reset around it. The bridge sees a change of the
  // compute reset two or three hclk edges after it, so a transfer taken at the third edge after the
  // reset ends may still get ERROR, and one taken at the fourth must not.
  function automatic int reset_expectation(realtime accepted, realtime ended);
    int last;
    last = -1;
    foreach (reset_change_time[i]) if (reset_change_time[i] < accepted) last = i;
    for (int i = last + 1; i < reset_change_time.size(); i++) begin
      if (reset_change_time[i] <= ended) return EXPECT_ANY;
    end
    if (last < 0) return EXPECT_ANY;
    if (reset_change_value[last]) begin
      if (hclk_edges(reset_change_time[last], accepted) >= 3) return EXPECT_ERROR;
      return EXPECT_ANY;
    end
    if (hclk_edges(reset_change_time[last], accepted) >= 4) return EXPECT_OKAY;
    if (last > 0 && hclk_edges(reset_change_time[last - 1], reset_change_time[last]) >= 3 &&
        hclk_edges(reset_change_time[last], accepted) <= 2) return EXPECT_ERROR;
    return EXPECT_ANY;
  endfunction

  // Read ID until the bridge has surely seen the end of a compute reset that began after the call,
  // checking every response against the reset
  task automatic bus_probe(int releases_before, string what, output int errors_seen);
    realtime start;
    logic [31:0] data;
    logic error;
    logic [31:0] marker;
    logic [31:0] landed;
    realtime landed_time;
    start = $realtime;
    errors_seen = 0;
    marker = 32'hC0DE_0000 | 32'(test_random(4096)) << 4;
    landed = '0;
    landed_time = 0.0;
    forever begin
      int expected;

      // Write a new marker; only a write that ends OKAY after the reset may stay
      marker++;
      bus_access(1'b1, REG_MEM_DATA0 + 12'd4, marker, data, error);
      if (!seq_aborted) begin
        expected = reset_expectation(seq_accept_time[0], seq_end_time[0]);
        if (expected == EXPECT_ERROR && !error) fail($sformatf("%s: write taken while the bridge sees the compute reset ended OKAY", what));
        if (expected == EXPECT_OKAY && error) fail($sformatf("%s: write taken after the compute reset ended with ERROR", what));
        if (!error) begin
          landed = marker;
          landed_time = seq_accept_time[0];
        end
      end

      bus_access(1'b0, REG_ID, '0, data, error);
      if (!seq_aborted) begin
        expected = reset_expectation(seq_accept_time[0], seq_end_time[0]);
        if (expected == EXPECT_ERROR && !error) fail($sformatf("%s: read taken while the bridge sees the compute reset ended OKAY", what));
        if (expected == EXPECT_OKAY && error) fail($sformatf("%s: read taken after the compute reset ended with ERROR", what));
        if (error) errors_seen++;
        else if (data != ID_VALUE) fail($sformatf("%s: ID read 0x%08h", what, data));
        if (!error && expected == EXPECT_OKAY && reset_releases > releases_before && !reset_seen) break;
      end
      if ($realtime - start > 400.0) begin
        fail($sformatf("%s: bus never served a read after the compute reset", what));
        return;
      end
    end

    // Writes acknowledged before the reset ended are undone by it, later ones stay
    if (landed_time < reset_change_time[reset_change_time.size() - 1]) landed = '0;
    reg_check(REG_MEM_DATA0 + 12'd4, landed, '1, {what, ": MEM_DATA1 after writes around the reset"});
  endtask

  // ---------------------------------------------------------------------------
  // Table loading
  // ---------------------------------------------------------------------------

  // Words that exercise the min* corrections, 255 entries and both saturations
  function automatic word_t directed_word(int pattern);
    word_t word;
    int base;
    int bit_index;
    base = test_random(200);
    bit_index = test_random(4);
    for (int p = 0; p < 16; p++) begin
      logic [3:0] lab;
      int value;
      lab = point_label(p);
      case (pattern)
        0: value = base + test_random(4);
        1: value = base + test_random(10);
        2: value = test_random(256);
        3: value = (test_random(3) == 0) ? 255 : test_random(256);
        4: value = 0;
        5: value = 255;
        6: value = lab[bit_index] ? test_random(6) : 255;
        7: value = lab[bit_index] ? 255 : test_random(6);
        8: begin
          int steps[6];
          steps = '{0, 1, 3, 4, 8, 9};
          value = base + steps[test_random(6)];
        end
        9: value = lab[bit_index] ? base + test_random(3) : base + 20 + test_random(40);
        default: value = (test_random(2) == 0) ? 255 : 250 + test_random(6);
      endcase
      if (value > 255) value = 255;
      word[8*p +: 8] = 8'(value);
    end
    return word;
  endfunction

  // Load diagonal and anti-diagonal words into every lane over the bus
  task automatic load_directed_tables(string what);
    for (int lane = 0; lane < LANES; lane++) known_addr[lane].delete();
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 2; k++) begin
        int a;
        a = (k == 0) ? i * 16 + i : i * 16 + (15 - i);
        for (int lane = 0; lane < LANES; lane++) begin
          word_t word;
          word_t unused;
          int outcome;
          word = directed_word((i * 2 + k + lane * 3) % 11);
          mem_command(lane, a, 1'b1, word, MEM_SERVED, what, unused, outcome);
          known_addr[lane].push_back(8'(a));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] status;
    note("configure gains and automatic builds with a window of 256 samples");
    set_cfg(0, 24 + test_random(40), 1);
    set_cfg(1, 16 + test_random(48), 2);
    set_ctrl(ctrl_word(1, 1, 1, 1, 0));

    note("stream at one idle cycle in 64");
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (!(bld_active[0] && bld_active[1])) clk_wait(16);
    note("window of 256 takes reached on both polarizations");
    builds_follow(3, "workload");
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));

    status_read(status);
    if (status[ST_TABLE_VALID +: 2] != 2'b00) fail($sformatf("table valid during the first build, STATUS 0x%08h", status));
    builds_finish(3, "workload");

    status_read(status);
    if (status[ST_TABLE_VALID +: 2] != 2'b11) fail($sformatf("tables not valid after the builds, STATUS 0x%08h", status));
    if (status[ST_OVERRUN +: 2] != 2'b00) fail($sformatf("overrun at the minimum idle rate, STATUS 0x%08h", status));
    reg_check(REG_BUILDS, 32'h0001_0001, '1, "builds completed");
    reg_check(REG_OVERRUNS, 32'd0, '1, "overruns");
    reg_check(REG_IGNORED, 32'd0, '1, "ignored requests");

    note("stream on through the new tables");
    clk_wait(4000);
    stream_drain();
    for (int pol = 0; pol < 2; pol++) begin
      if (bld_active[pol] && alive_count(pol) > 1) begin
        note($sformatf("pol %s: %0d candidate tables still fit, read back where they differ", pol_name(pol),
                       alive_count(pol)));
        build_resolve(pol, "workload candidates");
      end
    end

    note("read table words back over the bus");
    for (int i = 0; i < 8; i++) begin
      for (int lane = 0; lane < LANES; lane++) table_readback(lane, test_random(WORDS), MEM_SERVED, "workload read-back");
    end
    for (int pol = 0; pol < 2; pol++) begin
      if (bld_active[pol]) fail($sformatf("pol %s: the built table was never seen in use", pol_name(pol)));
    end
    $display("FIGURE llrs_per_cycle %s", llrs_per_cycle());
    $display("FIGURE cycles %0d", cycle);
  endtask

  function automatic string llrs_per_cycle();
    longint llrs;
    llrs = valid_outputs * LANES * 4;
    if (valid_inputs == 0) return "0";
    if (llrs % valid_inputs == 0) return $sformatf("%0d", llrs / valid_inputs);
    return $sformatf("%0.3f", real'(llrs) / real'(valid_inputs));
  endfunction

  task automatic test_first_build();
    logic [31:0] status;
    note("samples in every bin from reset on, automatic builds at 256 takes");
    set_cfg(1, 32, 1);
    set_ctrl(ctrl_word(1, 1, 1, 1, 0));
    stream_start(STREAM_RATE, CONTENT_SWEEP);
    while (!(bld_active[0] && bld_active[1])) clk_wait(16);
    builds_follow(3, "first build");
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));

    // Look at STATUS several times while the builds run
    repeat (6) begin
      clk_wait(2000);
      status_read(status);
      if (status[ST_BUSY +: 2] == 2'b11 && status[ST_TABLE_VALID +: 2] != 2'b00) begin
        fail($sformatf("table valid before the last word, STATUS 0x%08h", status));
      end
    end
    builds_finish(3, "first build");
    note($sformatf("%0d polarization outputs with nonzero LLRs so far", nonzero_outputs));

    note("every bin of every lane after the builds");
    sweep_index = 0;
    clk_wait(1200);
    stream_drain();
    for (int pol = 0; pol < 2; pol++) if (bld_active[pol] && alive_count(pol) > 1) build_resolve(pol, "first build candidates");
    for (int pol = 0; pol < 2; pol++) begin
      if (bld_active[pol]) fail($sformatf("pol %s: the built table was never seen in use", pol_name(pol)));
      else if (bld_switch_edge[pol] >= 0) note($sformatf("pol %s: zero LLRs up to edge %0d", pol_name(pol), bld_switch_edge[pol]));
    end
    reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_00FF, "after the first builds");
  endtask

  task automatic test_directed();
    int gains[6][2] = '{'{32, 32}, '{32, 32}, '{255, 1}, '{17, 128}, '{0, 64}, '{200, 16}};
    int shifts[6][2] = '{'{0, 3}, '{1, 2}, '{2, 1}, '{3, 0}, '{0, 1}, '{1, 2}};
    cover_on = 1'b1;
    note("load 32 words into every lane over the bus");
    load_directed_tables("directed load");
    build_request(32'h0000_0300);
    reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "tables declared valid");

    for (int phase = 0; phase < 6; phase++) begin
      set_cfg(0, gains[phase][0], shifts[phase][0]);
      set_cfg(1, gains[phase][1], shifts[phase][1]);
      note($sformatf("gains %0d/%0d, shifts %0d/%0d, stream without idle cycles", gains[phase][0],
                     gains[phase][1], shifts[phase][0], shifts[phase][1]));
      stream_start(STREAM_FULL, CONTENT_KNOWN);
      clk_wait(500);
      stream_drain();
    end

    note("table X declared invalid, table Y stays valid");
    build_request(32'h0000_1000);
    stream_start(STREAM_FULL, CONTENT_KNOWN);
    clk_wait(200);
    stream_drain();
    reg_check(REG_STATUS, 32'h0000_0002, 32'h0000_0003, "table X invalid");
    build_request(32'h0000_0100);
    stream_start(STREAM_FULL, CONTENT_KNOWN);
    clk_wait(200);
    stream_drain();
    note("VALID and INVALID of Y in one write clear its bit");
    build_request(32'h0000_2200);
    reg_check(REG_STATUS, 32'h0000_0001, 32'h0000_0003, "VALID_Y with INVALID_Y");
    stream_start(STREAM_FULL, CONTENT_KNOWN);
    clk_wait(100);
    stream_drain();
    build_request(32'h0000_0200);

    note("read every loaded word back");
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (known_addr[lane][i]) table_readback(lane, int'(known_addr[lane][i]), MEM_SERVED, "directed read-back");
    end

    for (int level = 0; level < 3; level++) begin
      for (int step = 0; step < 4; step++) begin
        if (cover_correction[level][step] == 0) fail($sformatf("min* level %0d never saw correction step %0d", level + 1, step));
      end
      note($sformatf("min* level %0d correction steps 3/2/1/0 seen %0d/%0d/%0d/%0d times", level + 1,
                     cover_correction[level][0], cover_correction[level][1], cover_correction[level][2],
                     cover_correction[level][3]));
    end
    for (int shift = 0; shift < 4; shift++) if (cover_shift[shift] == 0) fail($sformatf("shift %0d never checked", shift));
    if (cover_saturation[0] == 0 || cover_saturation[1] == 0) fail("an LLR saturation was never checked");
    if (cover_entry_255 == 0) fail("no entry of 255 was checked");
    if (cover_minimum == 0) fail("the minimum tree value -9 was never reached");
    note($sformatf("saturations +31/-31 seen %0d/%0d times, entries of 255 %0d times", cover_saturation[0],
                   cover_saturation[1], cover_entry_255));

    // Counts near saturation drive the point totals towards their maximum of 980,220, far above 16 bits
    note("build from histograms loaded over the bus with large counts");
    for (int pol = 0; pol < 2; pol++) begin
      int absent;
      int sparse;
      absent = test_random(16);
      sparse = (absent + 1 + test_random(15)) % 16;
      for (int w = 0; w < WORDS; w++) begin
        word_t word;
        word_t unused;
        int outcome;
        for (int p = 0; p < 16; p++) begin
          int pick;
          int value;
          pick = test_random(10);
          value = (pick < 4) ? 255 : (pick < 6) ? 0 : (pick == 6) ? 1 : test_random(256);
          if (p == absent || (p == sparse && w < 64)) value = 0;
          if (p == sparse && w == 200) value = 1;
          word[8*p +: 8] = 8'(value);
        end
        mem_command(TARGET_HIST + pol, w, 1'b1, word, MEM_SERVED, "histogram load", unused, outcome);
      end
    end
    begin
      int largest;
      build_request(32'h0000_0030);
      largest = 0;
      for (int pol = 0; pol < 2; pol++) begin
        for (int w = 0; w < WORDS; w++) begin
          for (int p = 0; p < 16; p++) begin
            if (entry(bld_cand[pol][0][w], p) != 255 && entry(bld_cand[pol][0][w], p) > largest) largest = entry(bld_cand[pol][0][w], p);
          end
        end
      end
      note($sformatf("largest finite entry expected %0d", largest));
    end
    builds_follow(3, "large counts");
    stream_start(STREAM_RATE, CONTENT_KNOWN);
    builds_finish(3, "large counts");
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    clk_wait(2000);
    stream_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 4; i++) table_readback(lane, test_random(WORDS), MEM_SERVED, "table from large counts");
    end
    for (int pol = 0; pol < 2; pol++) begin
      if (bld_active[pol]) fail($sformatf("pol %s: the built table was never seen in use", pol_name(pol)));
    end
  endtask

  task automatic test_idle_phase();
    logic [31:0] status;
    word_t unused;
    int outcome;
    int written[LANES];
    set_cfg(0, 20 + test_random(40), 1);
    set_cfg(1, 20 + test_random(40), 0);
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("idle cycle at histogram phase %0d (%s)", phase, phase == 0 ? "take" : "write"));
      set_ctrl(ctrl_word(1, 1, 0, 0, 0));
      idle_parity = phase;
      stream_start(STREAM_RATE, CONTENT_RANDOM);
      clk_wait(100);

      note("memory commands while counting");
      for (int pol = 0; pol < 2; pol++) begin
        mem_command(TARGET_HIST + pol, test_random(WORDS), 1'b0, '0, MEM_REFUSED, "histogram read while counting", unused, outcome);
        mem_command(TARGET_HIST + pol, test_random(WORDS), 1'b1, {4{test_word()}}, MEM_REFUSED, "histogram write while counting", unused, outcome);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int word;
        word = test_random(WORDS);
        if (phase == 0) begin
          mem_command(lane, word, 1'b1, {4{test_word()}}, MEM_SERVED, "table write between builds", unused, outcome);
          written[lane] = word;
        end
        table_readback(lane, word, MEM_SERVED, "table read between builds");
      end
      clk_wait(400);
      set_ctrl(ctrl_word(0, 0, 0, 0, 0));
      for (int pol = 0; pol < 2; pol++) begin
        for (int i = 0; i < 6; i++) hist_readback(pol, test_random(WORDS), "histogram read with counting off");
      end

      note("builds at once from the counted histograms");
      stream_start(STREAM_RATE, CONTENT_RANDOM);
      build_request(32'h0000_0030);
      builds_follow(3, "idle phase");
      for (int pol = 0; pol < 2; pol++) begin
        mem_command(TARGET_HIST + pol, test_random(WORDS), 1'b0, '0, MEM_REFUSED, "histogram read during a build", unused, outcome);
        mem_command(TARGET_HIST + pol, test_random(WORDS), 1'b1, {4{test_word()}}, MEM_REFUSED, "histogram write during a build", unused, outcome);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        mem_command(lane, test_random(WORDS), 1'b0, '0, MEM_REFUSED, "table read during a build", unused, outcome);
        mem_command(lane, test_random(WORDS), 1'b1, {4{test_word()}}, MEM_REFUSED, "table write during a build", unused, outcome);
      end
      mem_command(5, 0, 1'b0, '0, MEM_REFUSED, "unknown target", unused, outcome);
      mem_command(12, 0, 1'b1, '0, MEM_REFUSED, "unknown target", unused, outcome);

      // Late in the build the histogram is no longer read, but commands stay refused
      clk_wait(15000);
      for (int pol = 0; pol < 2; pol++) begin
        mem_command(TARGET_HIST + pol, test_random(WORDS), 1'b0, '0, 0, "histogram read late in a build", unused, outcome);
        status_read(status);
        if (status[ST_BUSY + pol] && outcome != MEM_REFUSED) fail("histogram read served late in a build");
      end
      builds_finish(3, "idle phase");
      status_read(status);
      if (status[ST_OVERRUN +: 2] != 2'b00) fail($sformatf("overrun at the minimum idle rate, STATUS 0x%08h", status));
      if (status[ST_TABLE_VALID +: 2] != 2'b11) fail($sformatf("tables not valid after the builds, STATUS 0x%08h", status));
      reg_check(REG_OVERRUNS, 32'd0, '1, "overrun count");
      reg_check(REG_BUILDS, (phase == 0) ? 32'h0001_0001 : 32'h0002_0002, '1, "builds completed");

      note("memory commands after the builds");
      clk_wait(200);
      for (int lane = 0; lane < LANES; lane++) table_readback(lane, test_random(WORDS), MEM_SERVED, "table read after a build");
      if (phase == 0) begin
        for (int lane = 0; lane < LANES; lane++) table_readback(lane, written[lane], MEM_SERVED, "bus word overwritten by the build");
      end
      for (int pol = 0; pol < 2; pol++) begin
        for (int w = 0; w < WORDS; w++) hist_model[pol][w] = '0;
        hist_state[pol] = HIST_EXACT;
        for (int i = 0; i < 4; i++) hist_readback(pol, test_random(WORDS), "histogram read after a build");
      end
      clk_wait(600);
      stream_drain();
      for (int pol = 0; pol < 2; pol++) begin
        if (bld_active[pol]) fail($sformatf("pol %s: the built table was never seen in use", pol_name(pol)));
      end
    end
  endtask

  // Drive one bin and decision on both lanes of each polarization for 300 takes
  task automatic hist_saturate();
    logic [16*LANES-1:0] data;
    logic [4*LANES-1:0] dec;
    note("count one bin and decision of each polarization past 255");
    for (int lane = 0; lane < LANES; lane++) begin
      data[16*lane +: 16] = (lane_polarization(lane) == 0) ? 16'hEC32 : 16'h44A0;
      dec[4*lane +: 4] = (lane_polarization(lane) == 0) ? 4'd6 : 4'd9;
    end
    replay_data.delete();
    replay_dec.delete();
    repeat (600) begin
      replay_data.push_back(data);
      replay_dec.push_back(dec);
    end
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));
    stream_start(STREAM_FULL, CONTENT_REPLAY);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    stream_drain();
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));

    for (int pol = 0; pol < 2; pol++) begin
      int lane;
      int addr;
      int point;
      lane = pol * LANES_PER_POL;
      addr = quantize(data[16*lane +: 8], gain_eff[pol]) * 16 + quantize(data[16*lane + 8 +: 8], gain_eff[pol]);
      point = int'(dec[4*lane +: 4]);
      if (hist_state[pol] != HIST_EXACT || entry(hist_model[pol][addr], point) != 255) begin
        fail($sformatf("bench: histogram %s word %0d point %0d not saturated in the model", pol_name(pol), addr, point));
      end
      hist_readback(pol, addr, "histogram count past 255");
    end
  endtask

  // Count of point p in one bin of a loaded histogram. Most points hold 255 in their first rows and
  // sparse low counts below, which takes their totals past the builder's 12-bit carry and their
  // entries up to 54. A few points hold only some small counts, and some none.
  function automatic int loaded_count(int pol, int p, int bin);
    int levels[8];
    int row;
    int column;
    int dense_rows;
    levels = '{1, 2, 3, 5, 9, 17, 33, 65};
    row = bin / 16;
    column = bin % 16;
    dense_rows = 6 + (p + 3 * pol) % 7;
    if ((p + pol) % 7 == 3) return 0;
    if ((p + pol) % 5 == 4) return ((bin * 7 + p * 11) % 41 == 0) ? 1 + (row + column) % 3 : 0;
    if (row < dense_rows) return 255;
    if (row >= dense_rows + 2 && (row - dense_rows - 2) % 3 == 0 && column % 3 == p % 3) begin
      return levels[(row + column + p) % 8];
    end
    return 0;
  endfunction

  // Build both tables at once from histograms written over the bus, and read every word back
  task automatic loaded_build();
    word_t unused;
    int outcome;
    int loaded;
    int over_carry;
    longint total_max;
    int entry_max;
    int entry_255;
    note("load both histograms over the bus with totals past 4095");
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    loaded = 0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int w = 0; w < WORDS; w++) begin
        word_t word;
        for (int p = 0; p < 16; p++) word[8*p +: 8] = 8'(loaded_count(pol, p, w));
        if (hist_state[pol] != HIST_EXACT || word != hist_model[pol][w]) begin
          mem_command(TARGET_HIST + pol, w, 1'b1, word, MEM_SERVED, "histogram load", unused, outcome);
          loaded++;
        end
      end
      hist_state[pol] = HIST_EXACT;
    end

    // Report the point totals S_p
    over_carry = 0;
    total_max = 0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int p = 0; p < 16; p++) begin
        longint total;
        total = 0;
        for (int w = 0; w < WORDS; w++) total += entry(hist_model[pol][w], p) * edge_weight(w / 16) * edge_weight(w % 16);
        if (total > 4095) over_carry++;
        if (total > total_max) total_max = total;
      end
    end
    note($sformatf("%0d words written, %0d of 32 point totals above 4095, the largest %0d", loaded, over_carry,
                   total_max));

    build_request(32'h0000_0030);
    builds_follow(3, "loaded histograms");
    builds_finish(3, "loaded histograms");
    reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_000F, "tables valid after the builds from loaded histograms");

    note("read back every word of the four lane tables");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < WORDS; w++) table_readback(lane, w, MEM_SERVED, "table built from a loaded histogram");
    end
    for (int pol = 0; pol < 2; pol++) begin
      if (bld_active[pol]) fail($sformatf("pol %s: the table built from a loaded histogram was never confirmed", pol_name(pol)));
    end
    entry_max = 0;
    entry_255 = 0;
    for (int lane = 0; lane < LANES; lane += LANES_PER_POL) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int p = 0; p < 16; p++) begin
          if (entry(table_cur[lane][w], p) == 255) entry_255++;
          else if (entry(table_cur[lane][w], p) > entry_max) entry_max = entry(table_cur[lane][w], p);
        end
      end
    end
    note($sformatf("largest finite entry %0d, %0d entries of 255 over both polarizations", entry_max, entry_255));

    note("stream through the new tables");
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    clk_wait(1000);
    stream_drain();

    // Check that the builds emptied the histograms
    for (int pol = 0; pol < 2; pol++) begin
      for (int w = 0; w < WORDS; w++) hist_model[pol][w] = '0;
      hist_state[pol] = HIST_EXACT;
      take_count[pol] = 0;
      count_known[pol] = 1'b1;
      hist_readback(pol, 0, "histogram after a build from a loaded histogram");
      hist_readback(pol, 100 + test_random(100), "histogram after a build from a loaded histogram");
    end
  endtask

  task automatic test_histogram();
    note("count a short stream, then reset the compute domain with the histograms written");
    set_cfg(0, 40, 0);
    set_cfg(1, 28, 1);
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));
    record_stream = 1'b1;
    start_parity = 0;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    clk_wait(200);
    stream_drain();
    record_stream = 1'b0;
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    for (int pol = 0; pol < 2; pol++) for (int i = 0; i < 8; i++) hist_readback(pol, test_random(WORDS), "histogram before reset");

    rst_n_pulse(rst_n_min_ns);
    compute_reset_settle();
    bench_defaults_after_reset();
    note("replay the same samples after the reset, counting from the first take cycle");
    set_cfg(0, 40, 0);
    set_cfg(1, 28, 1);
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));
    replay_data = record_data;
    replay_dec = record_dec;
    start_parity = 0;
    stream_start(STREAM_RATE, CONTENT_REPLAY);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    stream_drain();
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    for (int pol = 0; pol < 2; pol++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (hist_model[pol][w] != '0 || test_random(16) == 0) hist_readback(pol, w, "histogram after reset");
      end
    end

    note("count, build at once, and keep counting through the build");
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    clk_wait(600);
    stream_drain();
    build_request(32'h0000_0030);
    builds_follow(3, "histogram");

    // More than a window was counted before NOW, so AUTO would start a build at the end if the
    // last histogram read did not clear the count
    set_ctrl(ctrl_word(1, 1, 1, 1, 0));
    idle_parity = 1;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    clk_wait(2000);

    note("stall both builds at once");
    stream_start(STREAM_FULL, CONTENT_RANDOM);
    clk_wait(200);
    stream_start(STREAM_RATE, CONTENT_RANDOM);

    note("read STATUS and BUILDS back to back while both builds end");
    builds_end_reads(32'd0, "histogram");
    builds_finish(3, "histogram");
    clk_wait(100);
    stream_drain();
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    reg_check(REG_STATUS, 32'h0000_00C3, 32'h0000_00FF, "both stalled, no build after AUTO");
    reg_check(REG_BUILDS, 32'h0001_0001, '1, "builds with AUTO set");
    reg_check(REG_IGNORED, 32'd0, '1, "window held during the builds with AUTO set");
    begin
      logic [31:0] overruns;
      reg_read(REG_OVERRUNS, overruns);
      if (overruns[15:0] != overruns[31:16] || overruns[15:0] == 0 || overruns[15:0] > 2) begin
        fail($sformatf("OVERRUNS 0x%08h after one stall of both builds, expected 1 or 2 on each and equal", overruns));
      end
    end
    reg_write(REG_STATUS, 32'h0000_00C0);
    reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_00FF, "both overrun flags cleared in one write");
    for (int pol = 0; pol < 2; pol++) hist_infer(pol, "histogram after a build");

    note("a bus write marks its bin written");
    for (int pol = 0; pol < 2; pol++) begin
      word_t unused;
      int outcome;
      int word;
      word = test_random(WORDS);
      mem_command(TARGET_HIST + pol, word, 1'b1, {4{test_word()}}, MEM_SERVED, "histogram write", unused, outcome);
      hist_readback(pol, word, "histogram written over the bus");
    end
    stream_start(STREAM_FULL, CONTENT_RANDOM);
    clk_wait(300);
    stream_drain();
    for (int pol = 0; pol < 2; pol++) begin
      if (bld_active[pol]) fail($sformatf("pol %s: the built table was never seen in use", pol_name(pol)));
    end

    hist_saturate();
    loaded_build();
  endtask

  task automatic test_reset_access();
    note("load tables and keep a full stream running through a compute reset");
    load_directed_tables("reset access load");
    build_request(32'h0000_0300);
    stream_start(STREAM_FULL, CONTENT_KNOWN);
    clk_wait(100);

    for (int trial = 0; trial < 3; trial++) begin
      longint rise_edge;
      int errors_seen;
      int releases;
      releases = reset_releases;
      fork
        rst_n_pulse(rst_n_min_ns + trial * 12.0);
      join_none
      wait (rst_n == 1'b0);
      bus_probe(releases, "reads through a compute reset", errors_seen);
      note($sformatf("compute reset of %0.1f ns: %0d reads ended with ERROR, then OKAY", rst_n_min_ns + trial * 12.0, errors_seen));
      bench_defaults_after_reset();
      rise_edge = rst_n_rise_edge;
      if (first_capture_edge != rise_edge + 4) begin
        fail($sformatf("first sample after rst_n rose taken at edge %0d, expected edge %0d", first_capture_edge, rise_edge + 4));
      end
      clk_wait(12);
      if (first_output_edge != rise_edge + 4 + LATENCY) begin
        fail($sformatf("first llr_valid after rst_n rose at edge %0d, expected edge %0d", first_output_edge, rise_edge + 4 + LATENCY));
      end else begin
        note($sformatf("first sample at the 4th edge after rst_n rose, its LLRs %0d edges later", LATENCY));
      end
      reg_write(REG_MEM_DATA0, 32'h1234_5678 + trial);
      reg_check(REG_MEM_DATA0, 32'h1234_5678 + trial, '1, "write after compute reset");
      build_request(32'h0000_0300);
      clk_wait(100);
    end

    note("test_mode bypasses the synchronizer: first sample at the first edge with rst_n high");
    @(posedge clk);
    #(0.1);
    test_mode = 1'b1;
    clk_wait(3);
    #(0.1);
    rst_n = 1'b0;
    clk_wait(RST_N_MIN_CYCLES);
    #(0.1);
    rst_n = 1'b1;
    rst_n_rise_edge = cycle;
    clk_wait(LATENCY + 4);
    if (first_capture_edge != rst_n_rise_edge + 1) begin
      fail($sformatf("test mode: first sample taken at edge %0d, expected edge %0d", first_capture_edge, rst_n_rise_edge + 1));
    end
    if (first_output_edge != rst_n_rise_edge + 1 + LATENCY) begin
      fail($sformatf("test mode: first llr_valid at edge %0d, expected edge %0d", first_output_edge, rst_n_rise_edge + 1 + LATENCY));
    end
    #(0.1);
    test_mode = 1'b0;
    bench_defaults_after_reset();
    compute_reset_settle();
    check_defaults("after a reset in test mode");
    build_request(32'h0000_0300);

    note("a transfer presented during ahb_hresetn is not taken");
    reg_write(REG_MEM_DATA0, 32'h600D_F00D);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_MEM_DATA0;
    ahb_hwdata = 32'hBAD0_BAD0;
    repeat (HRESETN_MIN_CYCLES) @(posedge ahb_hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    drive_idle();
    reg_check(REG_MEM_DATA0, 32'h600D_F00D, '1, "write presented during ahb_hresetn");

    note("fabric resets with a write in the first cycle after release");
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] value;
      logic [11:0] addr;
      int expect_mask;
      value = test_word();
      case (trial % 4)
        0: begin addr = REG_MEM_DATA0; expect_mask = -1; end
        1: begin addr = REG_MEM_ADDR; expect_mask = 32'h0000_0FFF; value &= 32'h0000_07FF; end
        2: begin addr = REG_MEM_DATA0 + 12'd12; expect_mask = -1; end
        default: begin addr = REG_CTRL; expect_mask = 32'h0000_0F0F; value &= 32'h0000_0F00; end
      endcase
      hclk_wait(test_random(5));
      hresetn_pulse(HRESETN_MIN_CYCLES + (trial % 3), 1'b1);
      seq_set(0, 1'b1, 2'b10, 1'b1, 3'd2, addr, value);
      seq_set(1, 1'b1, 2'b10, 1'b0, 3'd2, addr, '0);
      ahb_run(2);
      if (seq_aborted || seq_error[0] || seq_error[1]) begin
        fail($sformatf("write and read-back of 0x%03h right after ahb_hresetn rose ended with ERROR", addr));
      end else if (((seq_rdata[1] ^ value) & expect_mask) != 0) begin
        fail($sformatf("register 0x%03h read 0x%08h after a write of 0x%08h in the first cycle after ahb_hresetn rose",
                       addr, seq_rdata[1], value));
      end
      if (addr == REG_CTRL) begin
        ctrl_value = value;
        window_takes = 256 << value[CTRL_WINDOW +: 4];
      end
      clk_wait(test_random(50));
    end
    set_ctrl(32'd0);
    clk_wait(200);
    stream_drain();
  endtask

  task automatic test_protocol();
    note("reset values");
    check_defaults("reset value");

    note("IDLE and BUSY transfers of every size, selected");
    for (int size = 0; size < 4; size++) begin
      seq_set(0, 1'b1, 2'b00, 1'b1, 3'(size), REG_MEM_DATA0, 32'hFFFF_FFFF);
      seq_set(1, 1'b1, 2'b01, 1'b0, 3'(size), REG_MEM_DATA0, '0);
      seq_set(2, 1'b1, 2'b00, 1'b0, 3'(size), REG_CFG_X, '0);
      ahb_run(3);
      for (int i = 0; i < 3; i++) if (seq_error[i]) fail($sformatf("IDLE or BUSY of size %0d ended with ERROR", size));
    end

    note("valid word transfers, then byte, halfword and wider transfers");
    reg_write(REG_MEM_DATA0, 32'hA5A5_5A5A);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      for (int write = 0; write < 2; write++) begin
        seq_set(0, 1'b1, 2'b10, 1'(write), 3'(size), REG_MEM_DATA0, 32'h0123_4567);
        ahb_run(1);
        if (!seq_error[0]) fail($sformatf("%s of size %0d ended OKAY", write ? "write" : "read", 8 << size));
      end
    end
    reg_check(REG_MEM_DATA0, 32'hA5A5_5A5A, '1, "register after refused writes");

    note("bursts with SEQ and BUSY, back to back");
    seq_set(0, 1'b1, 2'b10, 1'b1, 3'd2, REG_MEM_DATA0, 32'h1111_1111);
    seq_set(1, 1'b1, 2'b11, 1'b1, 3'd2, REG_MEM_DATA0 + 12'd4, 32'h2222_2222);
    seq_set(2, 1'b1, 2'b01, 1'b1, 3'd2, REG_MEM_DATA0 + 12'd8, 32'hDEAD_BEEF);
    seq_set(3, 1'b1, 2'b11, 1'b1, 3'd2, REG_MEM_DATA0 + 12'd8, 32'h3333_3333);
    seq_set(4, 1'b1, 2'b11, 1'b1, 3'd2, REG_MEM_DATA0 + 12'd12, 32'h4444_4444);
    seq_set(5, 1'b1, 2'b10, 1'b0, 3'd2, REG_MEM_DATA0, '0);
    seq_set(6, 1'b1, 2'b11, 1'b0, 3'd2, REG_MEM_DATA0 + 12'd4, '0);
    seq_set(7, 1'b1, 2'b01, 1'b0, 3'd2, REG_MEM_DATA0 + 12'd8, '0);
    seq_set(8, 1'b1, 2'b11, 1'b0, 3'd2, REG_MEM_DATA0 + 12'd8, '0);
    seq_set(9, 1'b1, 2'b11, 1'b0, 3'd2, REG_MEM_DATA0 + 12'd12, '0);
    ahb_run(10);
    for (int i = 0; i < 10; i++) if (seq_error[i]) fail($sformatf("burst transfer %0d ended with ERROR", i));
    if (seq_rdata[5] != 32'h1111_1111 || seq_rdata[6] != 32'h2222_2222 || seq_rdata[8] != 32'h3333_3333 ||
        seq_rdata[9] != 32'h4444_4444) begin
      fail($sformatf("burst read back 0x%08h 0x%08h 0x%08h 0x%08h", seq_rdata[5], seq_rdata[6], seq_rdata[8], seq_rdata[9]));
    end

    note("ERROR in the middle of a burst, next transfer held through it");
    seq_set(0, 1'b1, 2'b10, 1'b1, 3'd2, REG_MEM_DATA0, 32'h5555_5555);
    seq_set(1, 1'b1, 2'b10, 1'b1, 3'd1, REG_MEM_DATA0, 32'h6666_6666);
    seq_set(2, 1'b1, 2'b10, 1'b0, 3'd2, REG_MEM_DATA0, '0);
    seq_set(3, 1'b1, 2'b10, 1'b0, 3'd0, REG_ID, '0);
    seq_set(4, 1'b1, 2'b10, 1'b0, 3'd2, REG_ID, '0);
    ahb_run(5);
    if (seq_error[0] || !seq_error[1] || seq_error[2] || !seq_error[3] || seq_error[4]) begin
      fail($sformatf("responses OKAY/ERROR/OKAY/ERROR/OKAY expected, got %0d%0d%0d%0d%0d", seq_error[0], seq_error[1],
                     seq_error[2], seq_error[3], seq_error[4]));
    end
    if (seq_rdata[2] != 32'h5555_5555) fail($sformatf("read after a refused halfword write gave 0x%08h", seq_rdata[2]));
    if (seq_rdata[4] != ID_VALUE) fail($sformatf("ID read 0x%08h", seq_rdata[4]));

    note("transfers to another slave, with its wait states, are ignored");
    seq_set(0, 1'b0, 2'b10, 1'b1, 3'd2, REG_MEM_DATA0, 32'h7777_7777);
    seq_foreign[0] = 3;
    seq_set(1, 1'b1, 2'b10, 1'b1, 3'd2, REG_BUILD, 32'h0000_0010);
    seq_set(2, 1'b0, 2'b10, 1'b1, 3'd0, REG_MEM_DATA0, 32'h8888_8888);
    seq_foreign[2] = 4;
    seq_set(3, 1'b1, 2'b10, 1'b0, 3'd2, REG_MEM_DATA0, '0);
    build_begin(0);
    hist_state[0] = HIST_LOG;
    ahb_run(4);
    if (seq_error[1] || seq_error[3]) fail("selected transfer beside another slave's ended with ERROR");
    if (seq_rdata[3] != 32'h5555_5555) fail($sformatf("another slave's write reached MEM_DATA0 (0x%08h)", seq_rdata[3]));
    builds_follow(1, "single build request");
    reg_check(REG_IGNORED, 32'd0, '1, "build request held through another slave's wait states");

    note("VALID and INVALID act at once during a build");
    build_request(32'h0000_0100);
    reg_check(REG_STATUS, 32'h0000_0005, 32'h0000_0005, "VALID_X during build X");
    build_request(32'h0000_1000);
    reg_check(REG_STATUS, 32'h0000_0004, 32'h0000_0005, "INVALID_X during build X");

    note("unmapped addresses read 0, writes ignored; read-only registers ignore writes");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] addr;
      addr = 12'(12'h050 + 4 * test_random(1000));
      reg_write(addr, 32'hFFFF_FFFF);
      reg_check(addr, 32'd0, '1, "unmapped address");
    end
    reg_check(12'h024, 32'd0, '1, "unmapped address");
    reg_check(12'h02C, 32'd0, '1, "unmapped address");
    reg_check(12'h03C, 32'd0, '1, "unmapped address");
    reg_write(REG_ID, 32'd0);
    reg_check(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write(REG_BUILDS, 32'hFFFF_FFFF);
    reg_write(REG_IGNORED, 32'hFFFF_FFFF);
    reg_write(REG_OVERRUNS, 32'hFFFF_FFFF);
    reg_check(REG_IGNORED, 32'd0, '1, "IGNORED after a write");
    reg_check(REG_OVERRUNS, 32'd0, '1, "OVERRUNS after a write");
    reg_check(REG_BUILD, 32'd0, '1, "BUILD reads 0");
    reg_check(REG_MEM_CMD, 32'd0, '1, "MEM_CMD reads 0");

    note("address bits 1:0 are ignored");
    reg_write(REG_CFG_X + 12'd3, 32'h0000_0123);
    reg_check(REG_CFG_X + 12'd1, 32'h0000_0123, '1, "CFG_X at an unaligned address");
    reg_check(REG_CFG_X, 32'h0000_0123, '1, "CFG_X written at an unaligned address");

    note("register fields");
    reg_write(REG_CFG_X, 32'hFFFF_FFFF);
    reg_check(REG_CFG_X, 32'h0000_03FF, '1, "CFG_X all ones");
    reg_write(REG_CFG_Y, 32'h0000_0155);
    reg_check(REG_CFG_Y, 32'h0000_0155, '1, "CFG_Y");
    reg_write(REG_CFG_X, CFG_RESET);
    reg_write(REG_CFG_Y, CFG_RESET);
    reg_write(REG_MEM_ADDR, 32'hFFFF_FABC);
    reg_check(REG_MEM_ADDR, 32'h0000_0ABC, '1, "MEM_ADDR");
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_MEM_DATA0 + 12'(4 * i), 32'h0101_0101 << i);
    end
    for (int i = 0; i < 4; i++) reg_check(REG_MEM_DATA0 + 12'(4 * i), 32'h0101_0101 << i, '1, "MEM_DATA");
    reg_write(REG_CTRL, 32'hFFFF_F5F0);
    reg_check(REG_CTRL, 32'h0000_0500, '1, "CTRL window");
    reg_write(REG_CTRL, 32'd0);
    builds_finish(1, "single build request");
    reg_check(REG_BUILDS, 32'h0000_0001, '1, "one build from one request");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h0000_0001, '1, "STATUS after writing ones");
  endtask

  task automatic test_build_requests();
    logic [31:0] status;
    longint stall_start;
    longint stall_end;
    word_t unused;
    int outcome;
    set_cfg(0, 36, 2);
    set_cfg(1, 30, 1);

    note("count stale samples, then FRESH clears them");
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    clk_wait(500);
    stream_drain();
    build_request(32'h0000_0003);
    reg_check(REG_STATUS, 32'h0000_0030, 32'h0000_003C, "armed after FRESH");

    note("255 new takes must not start the builds");
    take_limit = 255;
    take_limit_pol = 0;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    stream_drain();
    clk_wait(100);
    reg_check(REG_STATUS, 32'h0000_0030, 32'h0000_003C, "armed, not busy, after 255 takes");

    note("the 256th take starts them");
    take_limit = 256;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    builds_follow(3, "FRESH");
    reg_check(REG_STATUS, 32'h0000_000C, 32'h0000_003C, "busy, no longer armed");
    build_request(32'h0000_0001, 1'b1);
    build_request(32'h0000_0020, 1'b1);
    build_request(32'h0000_0010, 1'b1);
    build_request(32'h0000_0002, 1'b1);
    reg_check(REG_IGNORED, 32'h0002_0002, '1, "requests while busy");
    build_request(32'h0000_0033, 1'b1);
    reg_check(REG_IGNORED, 32'h0003_0003, '1, "FRESH and NOW of both in one write while busy");
    idle_parity = 1;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    builds_finish(3, "FRESH");
    clk_wait(300);
    stream_drain();
    reg_check(REG_BUILDS, 32'h0001_0001, '1, "builds after FRESH");

    // The build began two cycles after the take that filled the window, at edge 2 of that sample, and
    // counting resumes at its cycle 16582, so the first sample counted is the first offered one whose
    // take falls there
    note("counting resumes at the builder's last histogram read");
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    for (int pol = 0; pol < 2; pol++) begin
      longint expected;
      hist_infer(pol, "histogram after a window build");
      expected = window_edge[pol] + 4 + 16582 - 2;
      if ((expected - first_edge) % 2 != 0) expected++;
      note($sformatf("histogram %s: first counted sample at edge %0d, the schedule gives edge %0d", pol_name(pol),
                     resume_edge[pol], expected));
      if (resume_edge[pol] != expected) begin
        fail($sformatf("histogram %s: counting resumed with the sample taken at edge %0d, expected edge %0d (window filled at edge %0d)",
                       pol_name(pol), resume_edge[pol], expected, window_edge[pol]));
      end
    end
    idle_parity = -1;

    note("FRESH twice restarts the count; window of 512 takes");
    set_ctrl(ctrl_word(1, 1, 0, 0, 1));
    build_request(32'h0000_0003);
    take_limit = 100;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    stream_drain();
    build_request(32'h0000_0003);
    take_limit = 511;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    stream_drain();
    clk_wait(100);
    reg_check(REG_STATUS, 32'h0000_0030, 32'h0000_003C, "armed, not busy, after 511 takes");
    take_limit = 512;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    builds_follow(3, "FRESH window 512");
    set_ctrl(ctrl_word(0, 0, 0, 0, 1));
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    builds_finish(3, "FRESH window 512");
    clk_wait(300);
    stream_drain();

    note("lowering WINDOW below the count starts the armed builds at once");
    set_ctrl(ctrl_word(1, 1, 0, 0, 1));
    build_request(32'h0000_0003);
    take_limit = 300;
    take_limit_pol = 0;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    stream_drain();
    reg_check(REG_STATUS, 32'h0000_0030, 32'h0000_003C, "armed, not busy, after 300 takes of 512");
    for (int pol = 0; pol < 2; pol++) build_now(pol);
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    reg_check(REG_STATUS, 32'h0000_000C, 32'h0000_003C, "busy and disarmed after WINDOW fell to 256");
    builds_follow(3, "WINDOW lowered");
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    builds_finish(3, "WINDOW lowered");
    clk_wait(300);
    stream_drain();
    reg_check(REG_BUILDS, 32'h0003_0003, '1, "builds after WINDOW was lowered");
    for (int pol = 0; pol < 2; pol++) begin
      for (int w = 0; w < WORDS; w++) hist_model[pol][w] = '0;
      hist_state[pol] = HIST_EXACT;
    end

    note("a pending table command is refused when its builder starts");
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    for (int i = 0; i < 12; i++) begin
      word_t word;
      for (int p = 0; p < 16; p++) word[8*p +: 8] = 8'(test_random(6));
      mem_command(TARGET_HIST, 17 * i + 3, 1'b1, word, MEM_SERVED, "histogram load", unused, outcome);
    end
    stream_start(STREAM_FULL, CONTENT_RANDOM);
    stall_start = cycle;
    clk_wait(20);
    mem_issue(1, 77, 1'b1, {4{test_word()}});
    status_read(status);
    if (!status[ST_MEM_BUSY]) fail($sformatf("table write served with no idle cycle, STATUS 0x%08h", status));
    reg_write(REG_MEM_ADDR, {20'd0, 4'd2, 8'd5});
    reg_write(REG_MEM_CMD, 32'd0);
    build_request(32'h0000_0010);
    builds_follow(1, "NOW with a pending command");
    clk_wait(200);
    mem_wait(outcome);
    if (outcome != MEM_REFUSED) fail("pending table command not refused when its builder started");

    note("no idle cycle for a while during the build: overrun");
    clk_wait(400);
    status_read(status);
    if (!status[ST_OVERRUN]) fail($sformatf("no overrun after 400 cycles without idle, STATUS 0x%08h", status));
    if (status[ST_OVERRUN + 1]) fail($sformatf("overrun on Y, which is not building, STATUS 0x%08h", status));
    stream_mode = STREAM_RATE;
    stall_end = cycle;
    idle_parity = -1;
    mem_command(2, 9, 1'b0, '0, MEM_SERVED, "table Y during build X", unused, outcome);

    // Lower every entry by one, which leaves the LLRs of the word unchanged while the stream reads it
    if (bld_active[1]) build_resolve(1, "table Y before a write during build X");
    begin
      word_t word;
      for (int p = 0; p < 16; p++) word[8*p +: 8] = unused[8*p +: 8] - 8'd1;
      mem_command(2, 9, 1'b1, word, MEM_SERVED, "table Y write during build X", unused, outcome);
      table_readback(2, 9, MEM_SERVED, "table Y word written during build X");
    end
    hist_readback(1, 9, "histogram Y during build X");
    mem_command(TARGET_HIST, 9, 1'b0, '0, MEM_REFUSED, "histogram X during build X", unused, outcome);
    mem_command(0, 9, 1'b0, '0, MEM_REFUSED, "table X during build X", unused, outcome);
    builds_finish(1, "overrun build");
    reg_check(REG_STATUS, 32'h0000_0040, 32'h0000_00C0, "overrun sticky");
    reg_read(REG_OVERRUNS, status);
    // One stall delays one word, and every later slot moves with it
    if (status[15:0] == 0 || status[15:0] > 2 || status[31:16] != 0) begin
      fail($sformatf("OVERRUNS 0x%08h after one stall of build X, expected 1 or 2 on X and 0 on Y", status));
    end
    note($sformatf("OVERRUNS X %0d after %0d cycles without idle (%0d to %0d)", status[15:0], stall_end - stall_start, stall_start, stall_end));
    reg_write(REG_STATUS, 32'h0000_0040);
    reg_check(REG_STATUS, 32'h0000_0000, 32'h0000_00C0, "overrun cleared");
    reg_check(REG_BUILDS, 32'h0003_0004, '1, "builds completed");
    clk_wait(300);
    stream_drain();

    note("NOW while armed starts at once; FRESH with NOW builds without clearing");
    build_request(32'h0000_0003);
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));
    take_limit = 150;
    take_limit_pol = 0;
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    while (stream_mode != STREAM_OFF) clk_wait(8);
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    reg_check(REG_STATUS, 32'h0000_0030, 32'h0000_003C, "armed after FRESH");
    build_request(32'h0000_0010);
    builds_follow(1, "NOW while armed");
    reg_check(REG_STATUS, 32'h0000_0024, 32'h0000_003C, "X busy and disarmed, Y still armed");
    build_request(32'h0000_0022);
    builds_follow(2, "FRESH with NOW");
    reg_check(REG_STATUS, 32'h0000_000C, 32'h0000_003C, "both busy, none armed");
    reg_check(REG_IGNORED, 32'h0003_0003, '1, "FRESH with NOW while idle");
    stream_start(STREAM_RATE, CONTENT_RANDOM);
    builds_finish(3, "NOW while armed");
    clk_wait(300);
    stream_drain();
    reg_check(REG_BUILDS, 32'h0004_0005, '1, "builds completed");

    note("a table command waits for an idle cycle, later commands are ignored while it waits");
    stream_start(STREAM_FULL, CONTENT_RANDOM);
    clk_wait(20);
    begin
      word_t word;
      word = table_cur[3][40];
      word[7:0] = ~word[7:0];
      mem_issue(3, 40, 1'b1, word);
      reg_write(REG_MEM_DATA0, ~word[31:0]);
      reg_write(REG_MEM_ADDR, {20'd0, 4'd3, 8'd41});
      reg_write(REG_MEM_CMD, 32'd1);
      status_read(status);
      if (!status[ST_MEM_BUSY]) fail($sformatf("table write served with no idle cycle, STATUS 0x%08h", status));
      stream_drain();
      mem_wait(outcome);
      if (outcome != MEM_SERVED) fail("table write not served at an idle cycle");
      table_set(3, 40, word);
      table_readback(3, 40, MEM_SERVED, "latched address");
      table_readback(3, 41, MEM_SERVED, "ignored command");
    end
  endtask

  // Reset sweeps over a bus transfer, with the stream running
  task automatic test_resets();
    logic [31:0] shadow[6];
    logic [11:0] shadow_addr[6];
    shadow_addr = '{REG_MEM_DATA0, REG_MEM_DATA0 + 12'd4, REG_MEM_DATA0 + 12'd8, REG_MEM_DATA0 + 12'd12, REG_MEM_ADDR, REG_CTRL};

    note("load tables, run the stream");
    load_directed_tables("resets load");
    build_request(32'h0000_0300);
    for (int i = 0; i < 5; i++) begin
      shadow[i] = (i == 4) ? 32'(test_random(2048)) : test_word();
      reg_write(shadow_addr[i], shadow[i]);
    end
    shadow[5] = 32'h0000_0300;
    set_ctrl(shadow[5]);
    stream_start(STREAM_RATE, CONTENT_KNOWN);
    random_idle = 1'b1;

    note("fabric reset in each cycle of a write");
    for (int trial = 0; trial < 24; trial++) begin
      int index;
      logic [31:0] value;
      int delay;
      bit completed;
      index = trial % 6;
      delay = trial / 2;
      value = (index == 4) ? 32'(test_random(2048)) : (index == 5) ? 32'(test_random(16)) << 8 : test_word();
      fork
        begin
          seq_set(0, 1'b1, 2'b10, 1'b1, 3'd2, shadow_addr[index], value);
          ahb_run(1);
        end
        begin
          @(posedge ahb_hclk);
          repeat (delay) @(posedge ahb_hclk);
          #(DRIVE_DELAY_NS + ((test_random(2) == 1) ? test_random(2000) * 0.001 : 0.0));
          ahb_hresetn = 1'b0;
          repeat (HRESETN_MIN_CYCLES) @(posedge ahb_hclk);
          #(DRIVE_DELAY_NS);
          ahb_hresetn = 1'b1;
        end
      join
      completed = !seq_aborted && !seq_error[0];
      hclk_wait(1);
      for (int i = 0; i < 6; i++) begin
        logic [31:0] data;
        logic [31:0] mask;
        mask = (i == 4) ? 32'h0000_0FFF : (i == 5) ? 32'h0000_0F0F : 32'hFFFF_FFFF;
        reg_read(shadow_addr[i], data);
        if (i == index && ((data ^ value) & mask) == 0) begin
          shadow[i] = value;
        end else if (i == index && completed) begin
          fail($sformatf("write of 0x%08h to 0x%03h ended OKAY before a fabric reset but reads 0x%08h", value,
                         shadow_addr[i], data));
        end else if (((data ^ shadow[i]) & mask) != 0) begin
          fail($sformatf("fabric reset %0d cycles into a write of 0x%08h to 0x%03h: register 0x%03h reads 0x%08h, expected 0x%08h%s",
                         delay, value, shadow_addr[index], shadow_addr[i], data, shadow[i],
                         (i == index) ? " or the new value" : ""));
        end
      end
      if (index == 5) begin
        ctrl_value = shadow[5];
        window_takes = 256 << shadow[5][CTRL_WINDOW +: 4];
      end
    end

    note("compute reset in each cycle of a transfer");
    for (int trial = 0; trial < 20; trial++) begin
      bit write;
      logic [31:0] value;
      realtime start;
      write = (trial % 2) == 0;
      value = test_word();
      start = $realtime;
      fork
        begin
          seq_set(0, 1'b1, 2'b10, write, 3'd2, write ? REG_MEM_DATA0 : REG_CFG_X, value);
          ahb_run(1);
        end
        begin
          @(posedge ahb_hclk);
          #(trial * period_ns * 0.8);
          rst_n_pulse((trial % 4 == 3) ? 4.0 * rst_n_min_ns : rst_n_min_ns);
        end
      join
      begin
        int expected;
        expected = reset_expectation(seq_accept_time[0], seq_end_time[0]);
        if (seq_aborted) fail("transfer around a compute reset never finished");
        else if (expected == EXPECT_OKAY && seq_error[0]) fail("transfer before the compute reset ended with ERROR");
        else if (expected == EXPECT_ERROR && !seq_error[0]) fail("transfer during the compute reset ended OKAY");
        else if (!write && !seq_error[0] && seq_rdata[0] != cfg_value[0] && seq_rdata[0] != CFG_RESET) begin
          fail($sformatf("CFG_X read 0x%08h around a compute reset", seq_rdata[0]));
        end
      end
      bench_defaults_after_reset();
      compute_reset_settle();
      check_defaults("after a compute reset");
      note($sformatf("compute reset %0.1f ns into a %s: %s", $realtime - start, write ? "write" : "read",
                     seq_error[0] ? "ERROR" : "OKAY"));
      if (trial % 4 == 0) build_request(32'h0000_0300);
    end

    note("both resets together at the minimum length");
    for (int trial = 0; trial < 6; trial++) begin
      int releases;
      int errors_seen;
      int fabric_cycles;
      real compute_ns;
      releases = reset_releases;
      fabric_cycles = (trial < 3) ? HRESETN_MIN_CYCLES : HRESETN_MIN_CYCLES + 3 * trial;
      compute_ns = (trial < 3) ? rst_n_min_ns + 10.0 * trial : rst_n_min_ns;
      fork
        rst_n_pulse(compute_ns);
        begin
          #(test_random(1500) * 0.001);
          @(posedge ahb_hclk);
          #(DRIVE_DELAY_NS);
          ahb_hresetn = 1'b0;
          drive_idle();
          repeat (fabric_cycles) @(posedge ahb_hclk);
          #(DRIVE_DELAY_NS);
          ahb_hresetn = 1'b1;
          bus_address_now = 1'b1;
          bus_probe(releases, "both resets", errors_seen);
        end
      join
      note($sformatf("both resets, rst_n low for %0.1f ns, ahb_hresetn for %0d cycles: %0d reads ended with ERROR, then OKAY",
                     compute_ns, fabric_cycles, errors_seen));
      bench_defaults_after_reset();
      compute_reset_settle();
      check_defaults("after both resets", 1'b1);
      build_request(32'h0000_0300);
      clk_wait(100 + test_random(100));
    end
    random_idle = 1'b0;

    note("a build and a pending table command carry on through fabric resets");
    set_ctrl(ctrl_word(1, 1, 0, 0, 0));
    stream_start(STREAM_RATE, CONTENT_KNOWN);
    clk_wait(400);
    set_ctrl(ctrl_word(0, 0, 0, 0, 0));
    stream_start(STREAM_RATE, CONTENT_KNOWN);
    build_request(32'h0000_0010);
    builds_follow(1, "build through fabric resets");
    for (int i = 0; i < 4; i++) begin
      clk_wait(2000 + test_random(2000));
      hresetn_pulse(HRESETN_MIN_CYCLES, 1'b0);
      reg_check(REG_STATUS, 32'h0000_0004, 32'h0000_000C, "build running after a fabric reset");
      reg_check(REG_CTRL, 32'd0, '1, "CTRL after a fabric reset");
    end
    builds_finish(1, "build through fabric resets");
    reg_check(REG_BUILDS, 32'h0000_0001, '1, "build completed through fabric resets");
    stream_start(STREAM_FULL, CONTENT_KNOWN);
    clk_wait(20);
    begin
      word_t word;
      word = {test_word(), test_word(), test_word(), test_word()};
      mem_issue(2, int'(known_addr[2][0]), 1'b1, word);
      hresetn_pulse(HRESETN_MIN_CYCLES, 1'b0);
      reg_check(REG_STATUS, 32'h0000_0100, 32'h0000_0700, "table command pending after a fabric reset");
      stream_drain();
      begin
        int outcome;
        mem_wait(outcome);
        if (outcome != MEM_SERVED) fail("table command pending through a fabric reset was not served");
        else table_set(2, int'(known_addr[2][0]), word);
      end
      table_readback(2, int'(known_addr[2][0]), MEM_SERVED, "table command served after a fabric reset");
    end

    note("a compute reset drops a pending table command, disarms and stops a build");
    build_request(32'h0000_0003);
    reg_check(REG_STATUS, 32'h0000_0030, 32'h0000_0030, "armed before a compute reset");
    stream_start(STREAM_FULL, CONTENT_KNOWN);
    clk_wait(20);
    begin
      word_t word;
      word = ~table_cur[0][known_addr[0][1]];
      mem_issue(0, int'(known_addr[0][1]), 1'b1, word);
      rst_n_pulse(rst_n_min_ns);
      compute_reset_settle();
      bench_defaults_after_reset();
      stream_drain();
      check_defaults("after dropping a table command");
      table_readback(0, int'(known_addr[0][1]), MEM_SERVED, "table word after a dropped command");
    end
    stream_start(STREAM_RATE, CONTENT_KNOWN);
    build_request(32'h0000_0020);
    builds_follow(2, "build stopped by a compute reset");
    clk_wait(3000 + test_random(3000));
    rst_n_pulse(rst_n_min_ns);
    compute_reset_settle();
    bench_defaults_after_reset();
    check_defaults("after a build stopped by a compute reset");
    clk_wait(200);
    stream_drain();
  endtask

  // Run the reference vectors: tables over the bus, then every block at its gains and shifts
  task automatic test_vectors();
    int fd;
    int lines;
    int blocks;
    string line;
    fd = $fopen("tests/cases/lane_vectors.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/lane_vectors.txt");
      return;
    end

    note("load the 1024 table words of the vectors over the bus");
    lines = 0;
    while (lines < LANES * WORDS && !$feof(fd)) begin
      word_t word;
      word_t unused;
      int outcome;
      void'($fgets(line, fd));
      if (line.len() < 32 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h", word));
      mem_command(lines / WORDS, lines % WORDS, 1'b1, word, MEM_SERVED, "vector table load", unused, outcome);
      lines++;
    end
    build_request(32'h0000_0300);
    reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "vector tables valid");

    blocks = 0;
    while (!$feof(fd) && blocks == 0) begin
      void'($fgets(line, fd));
      if (line.len() > 0 && line.substr(0, 1) != "//") void'($sscanf(line, "%d", blocks));
    end
    vectors_on = 1'b1;
    for (int block = 0; block < blocks; block++) begin
      int gain_x;
      int shift_x;
      int gain_y;
      int shift_y;
      int count;
      void'($fgets(line, fd));
      void'($sscanf(line, "%h %h %h %h %d", gain_x, shift_x, gain_y, shift_y, count));
      set_cfg(0, gain_x, shift_x);
      set_cfg(1, gain_y, shift_y);
      for (int i = 0; i < count; i++) begin
        logic [16*LANES-1:0] data;
        logic [4*LANES-1:0] dec;
        logic [24*LANES-1:0] expected;
        void'($fgets(line, fd));
        void'($sscanf(line, "%h %h %h", data, dec, expected));
        replay_data.push_back(data);
        replay_dec.push_back(dec);
        vector_expect.push_back(expected);
      end
      note($sformatf("block %0d: gains %0d/%0d, shifts %0d/%0d, %0d samples", block, gain_x, gain_y, shift_x,
                     shift_y, count));
      stream_start((block % 2 == 0) ? STREAM_FULL : STREAM_RATE, CONTENT_REPLAY);
      while (stream_mode != STREAM_OFF) clk_wait(8);
      stream_drain();
      if (vector_expect.size() != 0) fail($sformatf("block %0d: %0d vector outputs never came", block, vector_expect.size()));
      vector_expect.delete();
    end
    $fclose(fd);
    if (blocks == 0) fail("no vector blocks read");
    vectors_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    if (pipe_q.size() != 0) stream_drain();
    if (stream_mode == STREAM_OFF && valid_inputs > 0) $display("FIGURE latency_cycles %0d", max_latency);
    note($sformatf("%0d samples in, %0d LLR outputs checked, %0d lanes unchecked, %0d bus errors from the monitor",
                   valid_inputs, checked_outputs, unchecked_lanes, monitor_errors));
    note($sformatf("longest wait on hreadyout %0d cycles", monitor_longest_wait));
    if (unchecked_lanes > 0) fail($sformatf("%0d lane outputs had no known table word", unchecked_lanes));
    errors += monitor_errors;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_bus_ns=%f", trace_bus_ns));
    $timeformat(-9, 3, " ns", 12);
    stream_rng = xorshift(stream_rng ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D));
    test_rng = xorshift(test_rng ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15));
    bus_rng = xorshift(bus_rng ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03));
    for (int i = 0; i < 4; i++) begin
      void'(stream_random(2));
      void'(test_random(2));
    end

    // Keep every clock edge on the 1 ps grid so that edge times can be computed
    period_ps = int'(period_ns * 1000.0);
    period_ns = real'(period_ps) / 1000.0;
    rst_n_min_ns = RST_N_MIN_CYCLES * period_ns;
    clk_offset_ns = real'(test_random(period_ps)) / 1000.0;
    hclk_offset_ns = real'(test_random(2500)) / 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < WORDS; w++) begin
        table_known[lane][w] = 1'b0;
        cur_llr_ok[lane][w] = 1'b0;
      end
    end
    for (int level = 0; level < 3; level++) for (int step = 0; step < 4; step++) cover_correction[level][step] = 0;
    for (int i = 0; i < 4; i++) cover_shift[i] = 0;
    cover_saturation[0] = 0;
    cover_saturation[1] = 0;
    bld_active[0] = 1'b0;
    bld_active[1] = 1'b0;
    model_defaults();

    // Check the tree point lists against the labels
    for (int b = 0; b < 4; b++) begin
      for (int v = 0; v < 2; v++) begin
        int count;
        count = 0;
        for (int p = 0; p < 16; p++) begin
          logic [3:0] lab;
          lab = point_label(p);
          if (int'(lab[b]) == v) begin
            if (TREE_POINTS[b][v][count] != p) fail($sformatf("tree point list of bit %0d value %0d is wrong", b, v));
            count++;
          end
        end
      end
    end
    $display("%t %s: seed %0d, clk period %0.3f ns, hclk period %0.1f ns", $realtime, test_name, seed, period_ns,
             HCLK_PERIOD_NS);

    fork
      begin
        #(clk_offset_ns);
        forever begin
          clk = 1'b1;
          #(real'(period_ps / 2) / 1000.0);
          clk = 1'b0;
          #(real'(period_ps - period_ps / 2) / 1000.0);
        end
      end
      begin
        #(hclk_offset_ns);
        forever begin
          ahb_hclk = 1'b1;
          #(HCLK_PERIOD_NS / 2.0);
          ahb_hclk = 1'b0;
          #(HCLK_PERIOD_NS / 2.0);
        end
      end
      forever ahb_master();
      begin
        #(2.0e6);
        fail("watchdog: the run did not finish within 2 ms");
        finish_run();
      end
    join_none

    // Both resets from power-up at their minimum lengths
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    // Release the fabric reset from a process of its own and wait for it
    // by a flag, because Verilator's coverage build loses the state of a
    // fork that joins in this initial block.
    fork
      begin
        repeat (HRESETN_MIN_CYCLES) @(posedge ahb_hclk);
        #(DRIVE_DELAY_NS);
        ahb_hresetn = 1'b1;
      end
    join_none
    #(rst_n_min_ns);
    clk_mid_cycle();
    rst_n = 1'b1;
    rst_n_rise_edge = cycle;
    wait (ahb_hresetn === 1'b1);
    compute_reset_settle();
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "first_build": test_first_build();
      "directed": test_directed();
      "idle_phase": test_idle_phase();
      "histogram": test_histogram();
      "reset_access": test_reset_access();
      "protocol": test_protocol();
      "build_requests": test_build_requests();
      "resets": test_resets();
      "vectors": test_vectors();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
