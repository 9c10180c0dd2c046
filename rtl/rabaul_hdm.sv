// Rabaul-HDM demapper

module rabaul_hdm #(
  parameter int LANES = 4
) (
  // compute clock, reset and test
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  // samples
  input  logic                  smp_valid,
  input  logic [16*LANES-1:0]   smp_data,
  input  logic [4*LANES-1:0]    smp_dec,

  // LLRs
  output logic                  llr_valid,
  output logic [24*LANES-1:0]   llr_data,

  // configuration bus
  input  logic                  ahb_hclk,
  input  logic                  ahb_hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp
);

  localparam int HALF = LANES / 2;

  // Tie off the scan outputs, which the layout flow stitches
  assign scan_out = '0;

  // Compute reset
  logic reset;

  hdm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Configuration bus
  logic        reg_req;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  hdm_ahb_bridge u_bridge (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .compute_reset (reset),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // Register file
  logic                    bin_valid;
  logic [8*LANES-1:0]      bin_addr;
  logic [4*LANES-1:0]      bin_dec;
  logic [1:0]              count_en;
  logic [1:0]              auto_en;
  logic [3:0]              window;
  logic [1:0][7:0]         gain;
  logic [1:0][1:0]         shift;
  logic [1:0]              fresh;
  logic [1:0]              now;
  logic [1:0]              valid_set;
  logic [1:0]              valid_clear;
  logic [1:0]              busy;
  logic [1:0]              armed;
  logic [1:0]              table_valid;
  logic [1:0]              done;
  logic [1:0]              ignored;
  logic [1:0]              overrun;
  logic [LANES-1:0]        lane_mem_en;
  logic [1:0]              hist_mem_en;
  logic                    mem_we;
  logic [7:0]              mem_addr;
  logic [127:0]            mem_wdata;
  logic [LANES-1:0][127:0] lane_mem_rdata;
  logic [1:0][127:0]       hist_mem_rdata;
  logic [1:0]              hist_free;

  hdm_regs #(.LANES(LANES)) u_regs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ahb_hresetn    (ahb_hresetn),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .bin_valid      (bin_valid),
    .count_en       (count_en),
    .auto_en        (auto_en),
    .window         (window),
    .gain           (gain),
    .shift          (shift),
    .fresh          (fresh),
    .now            (now),
    .valid_set      (valid_set),
    .valid_clear    (valid_clear),
    .busy           (busy),
    .armed          (armed),
    .table_valid    (table_valid),
    .done           (done),
    .ignored        (ignored),
    .overrun        (overrun),
    .lane_mem_en    (lane_mem_en),
    .hist_mem_en    (hist_mem_en),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .lane_mem_rdata (lane_mem_rdata),
    .hist_mem_rdata (hist_mem_rdata),
    .hist_free      (hist_free)
  );

  // Quantizers and bin registers
  hdm_ingress #(.LANES(LANES)) u_ingress (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_dec   (smp_dec),
    .gain_x    (gain[0]),
    .gain_y    (gain[1]),
    .bin_valid (bin_valid),
    .bin_addr  (bin_addr),
    .bin_dec   (bin_dec)
  );

  // Histograms and table builders
  logic               stream_idle;
  logic [1:0]         hist_rd_en;
  logic [1:0][7:0]    hist_rd_addr;
  logic [1:0][127:0]  hist_rd_data;
  logic [1:0]         hist_clear;
  logic [1:0]         reading;
  logic [1:0]         take;
  logic [1:0]         lane_we;
  logic [1:0][7:0]    lane_addr;
  logic [1:0][127:0]  lane_wdata;

  assign stream_idle = !bin_valid;

  for (genvar p = 0; p < 2; p++) begin : g_pol
    hdm_histogram #(.LANES_PER_POL(HALF)) u_histogram (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .take_valid  (bin_valid),
      .bin_addr    (bin_addr[8*HALF*p +: 8*HALF]),
      .bin_dec     (bin_dec[4*HALF*p +: 4*HALF]),
      .count_en    (count_en[p]),
      .reading     (reading[p]),
      .bld_rd_en   (hist_rd_en[p]),
      .bld_rd_addr (hist_rd_addr[p]),
      .bld_rd_data (hist_rd_data[p]),
      .bld_clear   (hist_clear[p]),
      .bus_en      (hist_mem_en[p]),
      .bus_we      (mem_we),
      .bus_addr    (mem_addr),
      .bus_wdata   (mem_wdata),
      .bus_rdata   (hist_mem_rdata[p]),
      .take        (take[p]),
      .free        (hist_free[p])
    );

    hdm_table_builder u_builder (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .fresh        (fresh[p]),
      .now          (now[p]),
      .auto_en      (auto_en[p]),
      .window       (window),
      .take         (take[p]),
      .idle         (stream_idle),
      .valid_set    (valid_set[p]),
      .valid_clear  (valid_clear[p]),
      .hist_rd_en   (hist_rd_en[p]),
      .hist_rd_addr (hist_rd_addr[p]),
      .hist_rd_data (hist_rd_data[p]),
      .hist_clear   (hist_clear[p]),
      .reading      (reading[p]),
      .busy         (busy[p]),
      .armed        (armed[p]),
      .table_valid  (table_valid[p]),
      .lane_we      (lane_we[p]),
      .lane_addr    (lane_addr[p]),
      .lane_wdata   (lane_wdata[p]),
      .done         (done[p]),
      .ignored      (ignored[p]),
      .overrun      (overrun[p])
    );
  end

  // Lanes
  // Every lane produces the same valid, so lane 0 drives the port.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_llr_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int P = k / HALF;

    hdm_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .rd_valid    (bin_valid),
      .rd_addr     (bin_addr[8*k +: 8]),
      .table_valid (table_valid[P]),
      .shift       (shift[P]),
      .bld_we      (lane_we[P]),
      .bld_addr    (lane_addr[P]),
      .bld_wdata   (lane_wdata[P]),
      .mem_en      (lane_mem_en[k]),
      .mem_we      (mem_we),
      .mem_addr    (mem_addr),
      .mem_wdata   (mem_wdata),
      .mem_rdata   (lane_mem_rdata[k]),
      .llr_valid   (lane_llr_valid[k]),
      .llr         (llr_data[24*k +: 24])
    );
  end

  assign llr_valid = lane_llr_valid[0];

endmodule
