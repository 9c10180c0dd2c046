// Negative-log entry search

module hdm_neglog (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [319:0] total,
  input  logic [191:0] smoothed,
  output logic [95:0]  entry
);

  // Thresholds carry FRACTION bits below the binary point. 25 is the
  // smallest width at which every comparison agrees with the exact
  // logarithm for smoothed counts up to 4,080 and totals up to 980,220.
  localparam int FRACTION = 25;
  localparam int THRESHOLD_BITS = 48;
  localparam int PRODUCT_BITS = THRESHOLD_BITS + 12;
  localparam int TOTAL_BITS = 20;

  logic        active;
  logic [5:0]  op;
  logic [2:0]  issue_point;
  logic [2:0]  issue_bit;
  logic [5:0]  issue_entry [2];
  logic [5:0]  issue_index [2];
  logic        operand_clk;
  logic [11:0] operand_smoothed [2];
  logic [THRESHOLD_BITS-1:0] operand_threshold [2];
  logic        multiply_valid;
  logic [2:0]  multiply_point;
  logic [2:0]  multiply_bit;
  logic [PRODUCT_BITS-1:0] partial [2][12];
  logic [PRODUCT_BITS-1:0] level1 [2][8];
  logic [PRODUCT_BITS-1:0] level2 [2][6];
  logic [PRODUCT_BITS-1:0] level3 [2][4];
  logic [PRODUCT_BITS-1:0] level4 [2][3];
  logic [PRODUCT_BITS-1:0] level5 [2][2];
  logic [FRACTION:0] low_sum [2];
  logic        product_clk;
  logic [TOTAL_BITS-1:0] high_sum [2];
  logic [TOTAL_BITS-1:0] high_carry [2];
  logic        low_carry [2];
  logic        low_nonzero [2];
  logic        product_over [2];
  logic        compare_valid;
  logic [2:0]  compare_point;
  logic [2:0]  compare_bit;
  logic [TOTAL_BITS-1:0] compare_total [2];
  logic        counted [2];
  logic        entry_clk;

  // Threshold table
  // Entry k holds round(exp((k + 0.5) / 4) * 2**FRACTION), so the table must
  // be regenerated whenever FRACTION changes. Index 63 is never formed.
  function automatic logic [THRESHOLD_BITS-1:0] threshold(input logic [5:0] k);
    case (k)
      6'd0: threshold = 48'd38022153;
      6'd1: threshold = 48'd48821410;
      6'd2: threshold = 48'd62687932;
      6'd3: threshold = 48'd80492898;
      6'd4: threshold = 48'd103354927;
      6'd5: threshold = 48'd132710353;
      6'd6: threshold = 48'd170403466;
      6'd7: threshold = 48'd218802382;
      6'd8: threshold = 48'd280947819;
      6'd9: threshold = 48'd360744141;
      6'd10: threshold = 48'd463204646;
      6'd11: threshold = 48'd594766538;
      6'd12: threshold = 48'd763695352;
      6'd13: threshold = 48'd980604243;
      6'd14: threshold = 48'd1259120772;
      6'd15: threshold = 48'd1616743073;
      6'd16: threshold = 48'd2075939198;
      6'd17: threshold = 48'd2665558694;
      6'd18: threshold = 48'd3422645113;
      6'd19: threshold = 48'd4394763318;
      6'd20: threshold = 48'd5642987800;
      6'd21: threshold = 48'd7245739762;
      6'd22: threshold = 48'd9303714017;
      6'd23: threshold = 48'd11946205267;
      6'd24: threshold = 48'd15339231196;
      6'd25: threshold = 48'd19695962728;
      6'd26: threshold = 48'd25290116748;
      6'd27: threshold = 48'd32473152696;
      6'd28: threshold = 48'd41696353421;
      6'd29: threshold = 48'd53539177576;
      6'd30: threshold = 48'd68745664796;
      6'd31: threshold = 48'd88271180886;
      6'd32: threshold = 48'd113342439818;
      6'd33: threshold = 48'd145534573516;
      6'd34: threshold = 48'd186870091402;
      6'd35: threshold = 48'd239945946978;
      6'd36: threshold = 48'd308096694551;
      6'd37: threshold = 48'd395603986601;
      6'd38: threshold = 48'd507965573739;
      6'd39: threshold = 48'd652240707484;
      6'd40: threshold = 48'd837493646207;
      6'd41: threshold = 48'd1075363128045;
      6'd42: threshold = 48'd1380793588578;
      6'd43: threshold = 48'd1772974062934;
      6'd44: threshold = 48'd2276543759935;
      6'd45: threshold = 48'd2923140049958;
      6'd46: threshold = 48'd3753386120685;
      6'd47: threshold = 48'd4819443177602;
      6'd48: threshold = 48'd6188287534323;
      6'd49: threshold = 48'd7945918479843;
      6'd50: threshold = 48'd10202761287047;
      6'd51: threshold = 48'd13100604812966;
      6'd52: threshold = 48'd16821509553831;
      6'd53: threshold = 48'd21599245814174;
      6'd54: threshold = 48'd27733980606686;
      6'd55: threshold = 48'd35611136004910;
      6'd56: threshold = 48'd45725603747428;
      6'd57: threshold = 48'd58712837405090;
      6'd58: threshold = 48'd75388775513990;
      6'd59: threshold = 48'd96801103892929;
      6'd60: threshold = 48'd124295077761952;
      6'd61: threshold = 48'd159598039015526;
      6'd62: threshold = 48'd204927938549457;
      default: threshold = '1;
    endcase
  endfunction

  // Sequence the search steps
  // Each of the two units serves eight points in turn, most significant
  // entry bit first, so a point comes back every eight cycles and finds the
  // bit of its previous step already written.
  always_ff @(posedge clk) begin
    if (reset)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (active && op == 6'd47)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      op <= '0;
    else if (start)
      op <= '0;
    else if (active)
      op <= op + 6'd1;
  end

  assign issue_point = op[2:0];
  assign issue_bit = 3'd5 - op[5:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      compare_valid <= 1'b0;
    end
    else begin
      multiply_valid <= active;
      compare_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_point <= issue_point;
    multiply_bit <= issue_bit;
    compare_point <= multiply_point;
    compare_bit <= multiply_bit;
  end

  // Form the threshold index
  // The index is the trial entry minus one. Bits below the trial bit may
  // still hold the previous word and are ignored.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      issue_entry[u] = entry[6*(8*u + int'(issue_point)) +: 6];
      for (int i = 0; i < 6; i++) begin
        if (3'(i) > issue_bit)
          issue_index[u][i] = issue_entry[u][i];
        else
          issue_index[u][i] = 3'(i) < issue_bit;
      end
    end
  end

  // Register the operands
  hdm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int u = 0; u < 2; u++) begin
      operand_smoothed[u] <= smoothed[12*(8*u + int'(issue_point)) +: 12];
      operand_threshold[u] <= threshold(issue_index[u]);
    end
  end

  // Multiply smoothed count by threshold
  // The product is left in carry-save form so that only the low fraction
  // bits go through a carry chain in this cycle. Every row is
  // non-negative, so no compressor output exceeds the product and the
  // carries lost at the top are always zero.
  function automatic logic [PRODUCT_BITS-1:0] sum3(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    sum3 = a ^ b ^ c;
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] carry3(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    carry3 = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 12; i++) begin
        partial[u][i] = {PRODUCT_BITS{operand_smoothed[u][i]}} & (PRODUCT_BITS'(operand_threshold[u]) << i);
      end

      // Compress 12 rows to 8
      for (int g = 0; g < 4; g++) begin
        level1[u][2*g] = sum3(partial[u][3*g], partial[u][3*g+1], partial[u][3*g+2]);
        level1[u][2*g+1] = carry3(partial[u][3*g], partial[u][3*g+1], partial[u][3*g+2]);
      end

      // Compress 8 rows to 6
      for (int g = 0; g < 2; g++) begin
        level2[u][2*g] = sum3(level1[u][3*g], level1[u][3*g+1], level1[u][3*g+2]);
        level2[u][2*g+1] = carry3(level1[u][3*g], level1[u][3*g+1], level1[u][3*g+2]);
      end
      level2[u][4] = level1[u][6];
      level2[u][5] = level1[u][7];

      // Compress 6 rows to 4
      for (int g = 0; g < 2; g++) begin
        level3[u][2*g] = sum3(level2[u][3*g], level2[u][3*g+1], level2[u][3*g+2]);
        level3[u][2*g+1] = carry3(level2[u][3*g], level2[u][3*g+1], level2[u][3*g+2]);
      end

      // Compress 4 rows to 3
      level4[u][0] = sum3(level3[u][0], level3[u][1], level3[u][2]);
      level4[u][1] = carry3(level3[u][0], level3[u][1], level3[u][2]);
      level4[u][2] = level3[u][3];

      // Compress 3 rows to 2
      level5[u][0] = sum3(level4[u][0], level4[u][1], level4[u][2]);
      level5[u][1] = carry3(level4[u][0], level4[u][1], level4[u][2]);

      // Resolve the fraction bits
      low_sum[u] = {1'b0, level5[u][0][FRACTION-1:0]} + {1'b0, level5[u][1][FRACTION-1:0]};
    end
  end

  hdm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int u = 0; u < 2; u++) begin
      high_sum[u] <= level5[u][0][FRACTION +: TOTAL_BITS];
      high_carry[u] <= level5[u][1][FRACTION +: TOTAL_BITS];
      low_carry[u] <= low_sum[u][FRACTION];
      low_nonzero[u] <= |low_sum[u][FRACTION-1:0];
      product_over[u] <= |{level5[u][0][PRODUCT_BITS-1:FRACTION+TOTAL_BITS], level5[u][1][PRODUCT_BITS-1:FRACTION+TOTAL_BITS]};
    end
  end

  // Compare with the total
  // total * 2**FRACTION >= product exactly when the total reaches the
  // product's integer part, plus one if any fraction bit is set.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      compare_total[u] = total[TOTAL_BITS*(8*u + int'(compare_point)) +: TOTAL_BITS];
      counted[u] = !product_over[u] && {2'd0, compare_total[u]} >= {2'd0, high_sum[u]} + {2'd0, high_carry[u]} + (TOTAL_BITS+2)'(low_carry[u]) + (TOTAL_BITS+2)'(low_nonzero[u]);
    end
  end

  // Write the entry bit
  hdm_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int u = 0; u < 2; u++) begin
      entry[6*(8*u + int'(compare_point)) + int'(compare_bit)] <= counted[u];
    end
  end

endmodule
