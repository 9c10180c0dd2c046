// Demapper reference functions for the testbench

package hdm_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int LANES_PER_POL = LANES / 2;
  localparam int WORDS = 256;

  typedef logic [127:0] word_t;
  typedef word_t table_t [WORDS];

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BUILD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CFG_X = 12'h010;
  localparam logic [11:0] REG_CFG_Y = 12'h014;
  localparam logic [11:0] REG_BUILDS = 12'h018;
  localparam logic [11:0] REG_IGNORED = 12'h01C;
  localparam logic [11:0] REG_OVERRUNS = 12'h020;
  localparam logic [11:0] REG_MEM_ADDR = 12'h030;
  localparam logic [11:0] REG_MEM_CMD = 12'h034;
  localparam logic [11:0] REG_MEM_DATA0 = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4844_0100 | LANES;
  localparam logic [31:0] CFG_RESET = 32'h0000_0020;

  // CTRL fields
  localparam int CTRL_COUNT = 0;
  localparam int CTRL_AUTO = 2;
  localparam int CTRL_WINDOW = 8;

  // BUILD fields
  localparam int BUILD_FRESH = 0;
  localparam int BUILD_NOW = 4;
  localparam int BUILD_VALID = 8;
  localparam int BUILD_INVALID = 12;

  // STATUS fields
  localparam int ST_TABLE_VALID = 0;
  localparam int ST_BUSY = 2;
  localparam int ST_ARMED = 4;
  localparam int ST_OVERRUN = 6;
  localparam int ST_MEM_BUSY = 8;
  localparam int ST_MEM_DONE = 9;
  localparam int ST_MEM_REFUSED = 10;

  // Memory command targets
  localparam int TARGET_HIST = 8;

  // Quantizer
  function automatic int quantize(logic signed [7:0] x, logic [7:0] gain);
    /* verilator no_inline_task */
    int product;
    int bin;
    product = int'(x) * int'(gain);
    bin = (product >>> 8) + 8;
    if (bin < 0) bin = 0;
    if (bin > 15) bin = 15;
    return bin;
  endfunction

  function automatic int gray(int level);
    /* verilator no_inline_task */
    case (level)
      0: return 0;
      1: return 1;
      2: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic logic [3:0] point_label(int p);
    /* verilator no_inline_task */
    logic [1:0] gi;
    logic [1:0] gq;
    gi = 2'(gray(p / 4));
    gq = 2'(gray(p % 4));
    return {gi, gq};
  endfunction

  // Correction term of min*
  function automatic int correction(int d);
    /* verilator no_inline_task */
    if (d == 0) return 3;
    if (d <= 3) return 2;
    if (d <= 8) return 1;
    return 0;
  endfunction

  function automatic int minstar(int a, int b);
    /* verilator no_inline_task */
    int d;
    d = (a > b) ? a - b : b - a;
    return ((a < b) ? a : b) - correction(d);
  endfunction

  function automatic int entry(word_t word, int p);
    /* verilator no_inline_task */
    return int'(word[8*p +: 8]);
  endfunction

  // Points whose label bit b equals v, in ascending order, at [b][v][i]. Bits 0 and 1 come from the
  // Gray code of q_level (p % 4), bits 2 and 3 from that of i_level (p / 4).
  localparam int TREE_POINTS[4][2][8] = '{
    '{'{0, 3, 4, 7, 8, 11, 12, 15}, '{1, 2, 5, 6, 9, 10, 13, 14}},
    '{'{0, 1, 4, 5, 8, 9, 12, 13}, '{2, 3, 6, 7, 10, 11, 14, 15}},
    '{'{0, 1, 2, 3, 12, 13, 14, 15}, '{4, 5, 6, 7, 8, 9, 10, 11}},
    '{'{0, 1, 2, 3, 4, 5, 6, 7}, '{8, 9, 10, 11, 12, 13, 14, 15}}
  };

  // Tree over the eight points whose label bit b equals v
  function automatic int tree(word_t word, int b, int v);
    /* verilator no_inline_task */
    int level1[4];
    int level2[2];
    for (int i = 0; i < 4; i++) begin
      level1[i] = minstar(entry(word, TREE_POINTS[b][v][2*i]), entry(word, TREE_POINTS[b][v][2*i+1]));
    end
    for (int i = 0; i < 2; i++) level2[i] = minstar(level1[2*i], level1[2*i+1]);
    return minstar(level2[0], level2[1]);
  endfunction

  function automatic int scale(int x, int shift);
    /* verilator no_inline_task */
    int magnitude;
    int y;
    magnitude = (x < 0) ? -x : x;
    if (shift > 0) magnitude = (magnitude + (1 << (shift - 1))) >> shift;
    y = (x < 0) ? -magnitude : magnitude;
    if (y > 31) y = 31;
    if (y < -31) y = -31;
    return y;
  endfunction

  // LLRs of one lane before scaling, bit b at [b]
  typedef logic signed [3:0][9:0] raw_llrs_t;

  function automatic raw_llrs_t raw_llrs(word_t word);
    /* verilator no_inline_task */
    raw_llrs_t result;
    for (int b = 0; b < 4; b++) result[b] = 10'(tree(word, b, 1) - tree(word, b, 0));
    return result;
  endfunction

  // Four 6-bit LLRs of one lane, bit b at [6b+5:6b]
  function automatic logic [23:0] scale_llrs(raw_llrs_t raw, int shift);
    /* verilator no_inline_task */
    logic [23:0] result;
    for (int b = 0; b < 4; b++) result[6*b +: 6] = 6'(scale(int'($signed(raw[b])), shift));
    return result;
  endfunction

  function automatic logic [23:0] lane_llrs(word_t word, int shift);
    /* verilator no_inline_task */
    return scale_llrs(raw_llrs(word), shift);
  endfunction

  // Histogram byte increment, saturating at 255
  function automatic word_t count_decision(word_t word, int decision);
    /* verilator no_inline_task */
    word_t result;
    result = word;
    if (result[8*decision +: 8] != 8'hFF) result[8*decision +: 8] = result[8*decision +: 8] + 8'd1;
    return result;
  endfunction

  function automatic int edge_weight(int index);
    /* verilator no_inline_task */
    return (index == 0 || index == 15) ? 3 : 4;
  endfunction

  function automatic int kernel(int offset);
    /* verilator no_inline_task */
    return (offset == 0) ? 2 : 1;
  endfunction

  // Table of one polarization from its histogram
  function automatic void build_table(input table_t hist, output table_t table_words);
    /* verilator no_inline_task */
    longint total[16];
    for (int p = 0; p < 16; p++) total[p] = 0;
    for (int bin = 0; bin < WORDS; bin++) begin
      for (int p = 0; p < 16; p++) begin
        total[p] += longint'(entry(hist[bin], p)) * edge_weight(bin / 16) * edge_weight(bin % 16);
      end
    end
    for (int bin = 0; bin < WORDS; bin++) begin
      int bi;
      int bq;
      bi = bin / 16;
      bq = bin % 16;
      for (int p = 0; p < 16; p++) begin
        longint smooth;
        int value;
        smooth = 0;
        for (int di = -1; di <= 1; di++) begin
          for (int dq = -1; dq <= 1; dq++) begin
            if (bi + di >= 0 && bi + di < 16 && bq + dq >= 0 && bq + dq < 16) begin
              smooth += longint'(kernel(di) * kernel(dq) * entry(hist[(bi + di) * 16 + bq + dq], p));
            end
          end
        end
        if (smooth == 0 || total[p] == 0) begin
          value = 255;
        end else begin
          value = int'($floor(4.0 * $ln(real'(total[p]) / real'(smooth)) + 0.5));
        end
        table_words[bin][8*p +: 8] = 8'(value);
      end
    end
  endfunction

  function automatic int lane_polarization(int lane);
    /* verilator no_inline_task */
    return (lane < LANES_PER_POL) ? 0 : 1;
  endfunction

  function automatic string pol_name(int pol);
    /* verilator no_inline_task */
    return (pol == 0) ? "X" : "Y";
  endfunction

  function automatic int signed6(logic [5:0] value);
    /* verilator no_inline_task */
    return int'($signed(value));
  endfunction

endpackage
