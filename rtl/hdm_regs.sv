// Register file and memory commands

module hdm_regs #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // handshake from the bus bridge
  input  logic                    ahb_hresetn,
  input  logic                    reg_req,
  input  logic [9:0]              reg_addr,
  input  logic                    reg_write,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // stream
  input  logic                    bin_valid,

  // configuration, index 0 is X and 1 is Y
  output logic [1:0]              count_en,
  output logic [1:0]              auto_en,
  output logic [3:0]              window,
  output logic [1:0][7:0]         gain,
  output logic [1:0][1:0]         shift,

  // table builders
  output logic [1:0]              fresh,
  output logic [1:0]              now,
  output logic [1:0]              valid_set,
  output logic [1:0]              valid_clear,
  input  logic [1:0]              busy,
  input  logic [1:0]              armed,
  input  logic [1:0]              table_valid,
  input  logic [1:0]              done,
  input  logic [1:0]              ignored,
  input  logic [1:0]              overrun,

  // memory port
  output logic [LANES-1:0]        lane_mem_en,
  output logic [1:0]              hist_mem_en,
  output logic                    mem_we,
  output logic [7:0]              mem_addr,
  output logic [127:0]            mem_wdata,
  input  logic [LANES-1:0][127:0] lane_mem_rdata,
  input  logic [1:0][127:0]       hist_mem_rdata,
  input  logic [1:0]              hist_free
);

  localparam int HALF = LANES / 2;

  // Word addresses
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_BUILD     = 10'h002;
  localparam logic [9:0] ADDR_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_CFG_X     = 10'h004;
  localparam logic [9:0] ADDR_CFG_Y     = 10'h005;
  localparam logic [9:0] ADDR_BUILDS    = 10'h006;
  localparam logic [9:0] ADDR_IGNORED   = 10'h007;
  localparam logic [9:0] ADDR_OVERRUNS  = 10'h008;
  localparam logic [9:0] ADDR_MEM_ADDR  = 10'h00C;
  localparam logic [9:0] ADDR_MEM_CMD   = 10'h00D;
  localparam logic [9:0] ADDR_MEM_DATA0 = 10'h010;
  localparam logic [9:0] ADDR_MEM_DATA1 = 10'h011;
  localparam logic [9:0] ADDR_MEM_DATA2 = 10'h012;
  localparam logic [9:0] ADDR_MEM_DATA3 = 10'h013;

  localparam logic [31:0] ID_VALUE = 32'h4844_0100 | 32'(LANES);

  localparam logic [3:0] TARGET_HIST_X = 4'd8;
  localparam logic [3:0] TARGET_HIST_Y = 4'd9;

  // Synchronize the bridge
  logic request_seen;
  logic bus_running;

  hdm_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk   (clk),
    .reset (reset),
    .d     (reg_req),
    .q     (request_seen)
  );

  hdm_sync #(.WIDTH(1), .STAGES(2)) u_bus_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ahb_hresetn),
    .q     (bus_running)
  );

  // Serve one access per request
  // Nothing is served while the fabric is in reset, because the bridge is
  // withdrawing its request and will not wait for the acknowledge.
  logic service;

  assign service = request_seen && !reg_ack && bus_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else if (service) begin
      reg_ack <= 1'b1;
    end else if (!request_seen || !bus_running) begin
      reg_ack <= 1'b0;
    end
  end

  // Decode writes
  logic write_strobe;
  logic write_ctrl;
  logic write_build;
  logic write_status;
  logic write_cfg_x;
  logic write_cfg_y;
  logic write_mem_addr;
  logic write_mem_cmd;
  logic [3:0] write_mem_data;

  assign write_strobe   = service && reg_write;
  assign write_ctrl     = write_strobe && (reg_addr == ADDR_CTRL);
  assign write_build    = write_strobe && (reg_addr == ADDR_BUILD);
  assign write_status   = write_strobe && (reg_addr == ADDR_STATUS);
  assign write_cfg_x    = write_strobe && (reg_addr == ADDR_CFG_X);
  assign write_cfg_y    = write_strobe && (reg_addr == ADDR_CFG_Y);
  assign write_mem_addr = write_strobe && (reg_addr == ADDR_MEM_ADDR);
  assign write_mem_cmd  = write_strobe && (reg_addr == ADDR_MEM_CMD);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mem_data[i] = write_strobe && (reg_addr == ADDR_MEM_DATA0 + 10'(i));
    end
  end

  // Hold control and configuration
  logic [7:0] mem_word;
  logic [3:0] mem_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_en   <= '0;
      auto_en    <= '0;
      window     <= '0;
      gain       <= {8'h20, 8'h20};
      shift      <= '0;
      mem_word   <= '0;
      mem_target <= '0;
    end else begin
      if (write_ctrl) begin
        count_en <= reg_wdata[1:0];
        auto_en  <= reg_wdata[3:2];
        window   <= reg_wdata[11:8];
      end
      if (write_cfg_x) begin
        gain[0]  <= reg_wdata[7:0];
        shift[0] <= reg_wdata[9:8];
      end
      if (write_cfg_y) begin
        gain[1]  <= reg_wdata[7:0];
        shift[1] <= reg_wdata[9:8];
      end
      if (write_mem_addr) begin
        mem_word   <= reg_wdata[7:0];
        mem_target <= reg_wdata[11:8];
      end
    end
  end

  // Pulse the builders
  always_ff @(posedge clk) begin
    if (reset || !write_build) begin
      fresh       <= '0;
      now         <= '0;
      valid_set   <= '0;
      valid_clear <= '0;
    end else begin
      fresh       <= reg_wdata[1:0];
      now         <= reg_wdata[5:4];
      valid_set   <= reg_wdata[9:8];
      valid_clear <= reg_wdata[13:12];
    end
  end

  // Count builder events
  logic [1:0][15:0] build_count;
  logic [1:0][15:0] ignored_count;
  logic [1:0][15:0] overrun_count;
  logic [1:0]       overrun_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_count   <= '0;
      ignored_count <= '0;
      overrun_count <= '0;
      overrun_flag  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (done[p]) build_count[p] <= build_count[p] + 16'd1;
        if (ignored[p]) ignored_count[p] <= ignored_count[p] + 16'd1;
        if (overrun[p]) overrun_count[p] <= overrun_count[p] + 16'd1;

        // Let a new overrun win over a clear in the same cycle
        if (overrun[p]) begin
          overrun_flag[p] <= 1'b1;
        end else if (write_status && reg_wdata[6+p]) begin
          overrun_flag[p] <= 1'b0;
        end
      end
    end
  end

  // Issue a memory command
  logic [3:0][31:0] mem_data;
  logic         mem_busy;
  logic         mem_done;
  logic         mem_refused;
  logic         mem_capture;
  logic         issue;
  logic         issue_lane;
  logic         issue_hist;
  logic         issue_y;
  logic         issue_refused;
  logic [3:0]   command_target;
  logic         command_write;
  logic [7:0]   command_word;
  logic [127:0] command_data;

  assign issue         = write_mem_cmd && !mem_busy;
  assign issue_lane    = mem_target < 4'(LANES);
  assign issue_hist    = (mem_target == TARGET_HIST_X) || (mem_target == TARGET_HIST_Y);
  assign issue_y       = issue_lane ? (mem_target >= 4'(HALF)) : mem_target[0];
  assign issue_refused = !(issue_lane || issue_hist) || busy[issue_y];

  always_ff @(posedge clk) begin
    if (reset) begin
      command_target <= '0;
      command_write  <= 1'b0;
      command_word   <= '0;
    end else if (issue) begin
      command_target <= mem_target;
      command_write  <= reg_wdata[0];
      command_word   <= mem_word;
    end
  end

  logic command_clock;

  hdm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_data <= mem_data;
  end

  // Serve the command
  logic command_lane;
  logic command_y;
  logic waiting;
  logic blocked;
  logic access;

  assign command_lane = command_target < 4'(LANES);
  assign command_y    = command_lane ? (command_target >= 4'(HALF)) : command_target[0];
  assign waiting      = mem_busy && !mem_capture;

  // Wait for an idle cycle on a table, try a histogram once
  always_comb begin
    if (command_lane) begin
      blocked = busy[command_y];
      access  = waiting && !blocked && !bin_valid;
    end else begin
      blocked = busy[command_y] || count_en[command_y] || !hist_free[command_y];
      access  = waiting && !blocked;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_mem_en[k] = access && command_lane && (command_target == 4'(k));
    end
    for (int p = 0; p < 2; p++) begin
      hist_mem_en[p] = access && !command_lane && (command_y == p[0]);
    end
  end

  assign mem_we    = command_write;
  assign mem_addr  = command_word;
  assign mem_wdata = command_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_busy    <= 1'b0;
      mem_done    <= 1'b0;
      mem_refused <= 1'b0;
      mem_capture <= 1'b0;
    end else if (issue) begin
      mem_busy    <= !issue_refused;
      mem_done    <= 1'b0;
      mem_refused <= issue_refused;
    end else if (waiting && blocked) begin
      mem_busy    <= 1'b0;
      mem_refused <= 1'b1;
    end else if (access && command_write) begin
      mem_busy <= 1'b0;
      mem_done <= 1'b1;
    end else if (access) begin
      mem_capture <= 1'b1;
    end else if (mem_capture) begin
      mem_busy    <= 1'b0;
      mem_done    <= 1'b1;
      mem_capture <= 1'b0;
    end
  end

  // Select the word read
  logic [127:0] read_word;

  always_comb begin
    read_word = hist_mem_rdata[command_target[0]];
    for (int k = 0; k < LANES; k++) begin
      if (command_target == 4'(k)) read_word = lane_mem_rdata[k];
    end
  end

  // Hold the data words
  // A bus write to a word wins over a read completion in the same cycle.
  for (genvar i = 0; i < 4; i++) begin : g_data
    logic load;
    logic data_clock;

    assign load = reset || write_mem_data[i] || mem_capture;

    hdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (data_clock)
    );

    logic [31:0] word;

    always_ff @(posedge data_clock) begin
      if (reset) begin
        word <= '0;
      end else if (write_mem_data[i]) begin
        word <= reg_wdata;
      end else begin
        word <= read_word[32*i +: 32];
      end
    end

    assign mem_data[i] = word;
  end

  // Multiplex the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {20'd0, window, 4'd0, auto_en, count_en};
      ADDR_STATUS:    read_value = {21'd0, mem_refused, mem_done, mem_busy, overrun_flag,
                                    armed, busy, table_valid};
      ADDR_CFG_X:     read_value = {22'd0, shift[0], gain[0]};
      ADDR_CFG_Y:     read_value = {22'd0, shift[1], gain[1]};
      ADDR_BUILDS:    read_value = build_count;
      ADDR_IGNORED:   read_value = ignored_count;
      ADDR_OVERRUNS:  read_value = overrun_count;
      ADDR_MEM_ADDR:  read_value = {20'd0, mem_target, mem_word};
      ADDR_MEM_DATA0: read_value = mem_data[0];
      ADDR_MEM_DATA1: read_value = mem_data[1];
      ADDR_MEM_DATA2: read_value = mem_data[2];
      ADDR_MEM_DATA3: read_value = mem_data[3];
      default:        read_value = '0;
    endcase
  end

  // Capture read data
  // No reset, because the bridge may still be sampling it when a compute
  // reset drops the acknowledge.
  logic read_load;
  logic read_clock;

  assign read_load = service && !reg_write;

  hdm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    reg_rdata <= read_value;
  end

  // Check the memory port
  lane_idle_only : assert property (
    @(posedge clk) disable iff (reset)
    (|lane_mem_en) |-> !bin_valid
  );

endmodule
