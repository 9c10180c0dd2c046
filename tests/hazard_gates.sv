// Netlist view for the hazard testbench

module rabaul_hdm #(
  parameter int LANES = 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  test_mode,
  input  wire [7:0]            scan_in,
  output wire [7:0]            scan_out,
  input  wire                  smp_valid,
  input  wire [16*LANES-1:0]   smp_data,
  input  wire [4*LANES-1:0]    smp_dec,
  output wire                  llr_valid,
  output wire [24*LANES-1:0]   llr_data,
  input  wire                  ahb_hclk,
  input  wire                  ahb_hresetn,
  input  wire                  ahb_hsel,
  input  wire [11:0]           ahb_haddr,
  input  wire [1:0]            ahb_htrans,
  input  wire                  ahb_hwrite,
  input  wire [2:0]            ahb_hsize,
  input  wire [31:0]           ahb_hwdata,
  input  wire                  ahb_hready,
  output wire                  ahb_hreadyout,
  output wire [31:0]           ahb_hrdata,
  output wire                  ahb_hresp
);

  rabaul_hdm_gates u_gates (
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

  // RTL names that the testbench reads
  wire        reset;
  wire        reg_req;
  wire        bridge_in_reset;
  wire        reg_write;
  wire [9:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire        service;
  wire        bridge_first;
  wire        bridge_first_held;
  wire        request_first;
  wire        request_first_held;
  wire        request_d;
  wire        bus_first;
  wire        bus_first_held;

  hazard_bridge_view u_bridge (
    .compute_in_reset (bridge_in_reset),
    .first            (bridge_first)
  );

  hazard_regs_view u_regs (
    .reset       (reset),
    .service     (service),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .request_d   (request_d),
    .ahb_hresetn (ahb_hresetn),
    .first       (request_first),
    .bus_first   (bus_first)
  );

  // Connect them to the netlist's cells
  `include "hazard_taps.svh"

  // Check that the netlist's flops hold what the testbench forces
  always @(negedge ahb_hclk) begin
    if (bridge_first_held !== bridge_first) begin
      $fatal(1, "hazard: the netlist's bridge reset flop reads %b, forced %b", bridge_first_held, bridge_first);
    end
  end

  always @(negedge clk) begin
    if (request_first_held !== request_first) begin
      $fatal(1, "hazard: the netlist's request flop reads %b, forced %b", request_first_held, request_first);
    end
  end

  // The bus reset flop is forced only by the tests that force it
  always @(negedge clk) begin
    if (bus_first !== 1'bx && bus_first_held !== bus_first) begin
      $fatal(1, "hazard: the netlist's bus reset flop reads %b, forced %b", bus_first_held, bus_first);
    end
  end

endmodule

module hazard_sync_view (
  input  wire d,
  output wire first
);

  logic stage [2];

  assign first = stage[0];

endmodule

module hazard_bridge_view (
  input  wire compute_in_reset,
  output wire first
);

  hazard_sync_view u_reset_sync (
    .d     (),
    .first (first)
  );

endmodule

module hazard_regs_view (
  input  wire        reset,
  input  wire        service,
  input  wire        reg_write,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  input  wire        request_d,
  input  wire        ahb_hresetn,
  output wire        first,
  output wire        bus_first
);

  hazard_sync_view u_req_sync (
    .d     (request_d),
    .first (first)
  );

  hazard_sync_view u_bus_reset_sync (
    .d     (ahb_hresetn),
    .first (bus_first)
  );

endmodule
