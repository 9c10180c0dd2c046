// Likelihood table builder

module hdm_table_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fresh,
  input  logic         now,
  input  logic         auto_en,
  input  logic [3:0]   window,
  input  logic         take,
  input  logic         idle,
  input  logic         valid_set,
  input  logic         valid_clear,
  output logic         hist_rd_en,
  output logic [7:0]   hist_rd_addr,
  input  logic [127:0] hist_rd_data,
  output logic         hist_clear,
  output logic         reading,
  output logic         busy,
  output logic         armed,
  output logic         table_valid,
  output logic         lane_we,
  output logic [7:0]   lane_addr,
  output logic [127:0] lane_wdata,
  output logic         done,
  output logic         ignored,
  output logic         overrun
);

  logic [23:0]  takes;
  logic         reached;
  logic         accept_fresh;
  logic         start;
  logic         count_clear;
  logic         smoothing;
  logic [8:0]   word;
  logic [5:0]   tick;
  logic         hold;
  logic         stalled;
  logic         transfer;
  logic         last_read;
  logic         last_write;
  logic [3:0]   row;
  logic [3:0]   column;
  logic         up;
  logic         down;
  logic         left;
  logic         right;
  logic         on_grid;
  logic [7:0]   neighbour_addr;
  logic         neighbour_read;
  logic         total_read;
  logic [1:0]   read_class;
  logic         data_valid;
  logic         data_smoothing;
  logic [1:0]   data_class;
  logic [7:0]   count [16];
  logic [10:0]  total_eight [16];
  logic [10:0]  total_extra [16];
  logic [11:0]  weighted_smoothed [16];
  logic         total_add;
  logic         total_flush;
  logic         total_en;
  logic         total_clk;
  logic [11:0]  total_low [16];
  logic         total_carry [16];
  logic [7:0]   total_high [16];
  logic [319:0] total;
  logic         smoothed_clear;
  logic         smoothed_en;
  logic         smoothed_clk;
  logic [191:0] smoothed;
  logic         neglog_start;
  logic [95:0]  entry;
  logic         out_full;
  logic         out_clk;
  logic [95:0]  out_entry;
  logic [5:0]   out_point [16];

  // Count takes toward the window
  assign reached = |(takes >> (5'(window) + 5'd8));
  assign accept_fresh = fresh && !now && !busy;
  assign start = !busy && (now || (!fresh && reached && (armed || auto_en)));
  assign count_clear = accept_fresh || last_read;

  // A take in the clearing cycle already counts into the cleared histogram.
  always_ff @(posedge clk) begin
    if (reset)
      takes <= '0;
    else if (count_clear)
      takes <= {23'd0, take};
    else if (take && !(&takes))
      takes <= takes + 24'd1;
  end

  // Track requests
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b0;
    else if (start)
      armed <= 1'b0;
    else if (accept_fresh)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      ignored <= 1'b0;
    else
      ignored <= busy && (fresh || now);
  end

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (last_write)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      reading <= 1'b0;
    else if (start)
      reading <= 1'b1;
    else if (last_read)
      reading <= 1'b0;
  end

  assign hist_clear = count_clear;

  // Step through both passes
  // Pass one reads bins 0 to 255 from the second busy cycle on, because a
  // take just before the start still writes back in the first. Pass two
  // gives each word a period of 64 ticks and holds at tick 63 while the
  // previous word still waits for an idle cycle.
  assign hold = smoothing && tick == 6'd63 && out_full && !lane_we;
  assign transfer = smoothing && tick == 6'd63 && !word[8] && (!out_full || lane_we);
  assign last_read = busy && smoothing && word == 9'd255 && tick == 6'd4;
  assign last_write = lane_we && word[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      smoothing <= 1'b0;
      word <= '0;
      tick <= '0;
    end
    else if (start) begin
      smoothing <= 1'b0;
      word <= '1;
      tick <= '1;
    end
    else if (busy && !smoothing && word == 9'd3 && tick == 6'd63) begin
      smoothing <= 1'b1;
      word <= '0;
      tick <= '0;
    end
    else if (busy && !hold) begin
      {word, tick} <= {word, tick} + 15'd1;
    end
  end

  // Report a missed slot once
  always_ff @(posedge clk) begin
    if (reset) begin
      stalled <= 1'b0;
      overrun <= 1'b0;
    end
    else begin
      stalled <= hold;
      overrun <= hold && !stalled;
    end
  end

  // Address the neighbours
  // Ticks 0 to 8 read the 3x3 neighbourhood row by row. A neighbour off the
  // grid is not read, so it adds nothing.
  assign row = word[7:4];
  assign column = word[3:0];

  always_comb begin
    up = 1'b0;
    down = 1'b0;
    left = 1'b0;
    right = 1'b0;
    case (tick[3:0])
      4'd0: begin
        up = 1'b1;
        left = 1'b1;
      end
      4'd1: up = 1'b1;
      4'd2: begin
        up = 1'b1;
        right = 1'b1;
      end
      4'd3: left = 1'b1;
      4'd5: right = 1'b1;
      4'd6: begin
        down = 1'b1;
        left = 1'b1;
      end
      4'd7: down = 1'b1;
      4'd8: begin
        down = 1'b1;
        right = 1'b1;
      end
      default: ;
    endcase
  end

  assign on_grid = !(up && row == 4'd0) && !(down && row == 4'd15) && !(left && column == 4'd0) && !(right && column == 4'd15);
  assign neighbour_addr[7:4] = row + {{3{up}}, up || down};
  assign neighbour_addr[3:0] = column + {{3{left}}, left || right};
  assign neighbour_read = smoothing && !word[8] && tick < 6'd9 && on_grid;
  assign total_read = !smoothing && word[8:2] == 7'd0;

  assign hist_rd_en = busy && (total_read || neighbour_read);
  assign hist_rd_addr = smoothing ? neighbour_addr : {word[1:0], tick};

  // Pass one marks edge rows and columns, pass two the kernel's centre row and column.
  assign read_class[1] = smoothing ? (!up && !down) : ({word[1:0], tick[5:4]} == 4'd0 || {word[1:0], tick[5:4]} == 4'd15);
  assign read_class[0] = smoothing ? (!left && !right) : (tick[3:0] == 4'd0 || tick[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else
      data_valid <= hist_rd_en;
  end

  always_ff @(posedge clk) begin
    data_smoothing <= smoothing;
    data_class <= read_class;
  end

  // Weight the returned counts
  // Totals take 16, 12 or 9 times a count (inner, edge, corner bin) as 8
  // times the count plus 8, 4 or 1 times it. Smoothed counts take 1, 2 or 4.
  assign total_add = data_valid && !data_smoothing;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      count[p] = hist_rd_data[8*p +: 8];
      if (!total_add)
        total_eight[p] = '0;
      else
        total_eight[p] = {count[p], 3'd0};
      if (!total_add)
        total_extra[p] = '0;
      else if (data_class == 2'b00)
        total_extra[p] = {count[p], 3'd0};
      else if (data_class == 2'b11)
        total_extra[p] = {3'd0, count[p]};
      else
        total_extra[p] = {1'b0, count[p], 2'd0};
      case (data_class)
        2'b00: weighted_smoothed[p] = {4'd0, count[p]};
        2'b11: weighted_smoothed[p] = {2'd0, count[p], 2'd0};
        default: weighted_smoothed[p] = {3'd0, count[p], 1'b0};
      endcase
    end
  end

  // Accumulate totals in pass one
  // Only the low 12 bits add the SRAM output in the same cycle. Their carry
  // is registered and added to the high bits one cycle later, so the totals
  // settle one cycle after the last count arrives.
  always_ff @(posedge clk) begin
    if (reset)
      total_flush <= 1'b0;
    else
      total_flush <= total_add;
  end

  assign total_en = start || total_add || total_flush;

  hdm_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_en),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (start) begin
        total_low[p] <= '0;
        total_carry[p] <= 1'b0;
        total_high[p] <= '0;
      end
      else begin
        {total_carry[p], total_low[p]} <= {1'b0, total_low[p]} + {2'd0, total_eight[p]} + {2'd0, total_extra[p]};
        total_high[p] <= total_high[p] + {7'd0, total_carry[p]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      total[20*p +: 20] = {total_high[p], total_low[p]};
    end
  end

  // Accumulate smoothed counts in pass two
  assign smoothed_clear = busy && smoothing && !word[8] && tick == 6'd0;
  assign smoothed_en = smoothed_clear || (data_valid && data_smoothing);

  hdm_clock_gate u_smoothed_gate (
    .clk         (clk),
    .enable      (smoothed_en),
    .test_enable (scan_en),
    .gclk        (smoothed_clk)
  );

  always_ff @(posedge smoothed_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (smoothed_clear)
        smoothed[12*p +: 12] <= '0;
      else
        smoothed[12*p +: 12] <= smoothed[12*p +: 12] + weighted_smoothed[p];
    end
  end

  // Search the entries
  // The last neighbour returns at tick 9 and the search ends at tick 59.
  assign neglog_start = busy && smoothing && !word[8] && tick == 6'd9;

  hdm_neglog u_neglog (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .start    (neglog_start),
    .total    (total),
    .smoothed (smoothed),
    .entry    (entry)
  );

  // Hold the finished word until an idle cycle
  // Word n moves to the output register at the end of its period, so its
  // slot is the 64 cycles from cycle start + 321 + 64n, start being the
  // first busy cycle. It is written in the first idle cycle of the slot. A
  // slot without one raises overrun, and every later slot moves by the wait.
  always_ff @(posedge clk) begin
    if (reset)
      out_full <= 1'b0;
    else if (transfer)
      out_full <= 1'b1;
    else if (lane_we)
      out_full <= 1'b0;
  end

  hdm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= entry;
    lane_addr <= word[7:0];
  end

  assign lane_we = out_full && idle;

  // Expand entries to bytes
  // A search that passes every threshold means a zero smoothed count.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      out_point[p] = out_entry[6*p +: 6];
      lane_wdata[8*p +: 8] = (&out_point[p]) ? 8'hFF : {2'd0, out_point[p]};
    end
  end

  // Close the build
  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= last_write;
  end

  always_ff @(posedge clk) begin
    if (reset || valid_clear)
      table_valid <= 1'b0;
    else if (valid_set || last_write)
      table_valid <= 1'b1;
  end

endmodule
