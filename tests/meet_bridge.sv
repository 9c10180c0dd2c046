// Register handshake driver in place of the bus bridge

module hdm_ahb_bridge (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        compute_reset,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_req,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // The testbench sets these at the falling edge of clk, so the request
  // reaches the register file's synchronizer at a chosen edge.
  logic        request = 1'b0;
  logic [9:0]  address = '0;
  logic        write = 1'b0;
  logic [31:0] data = '0;

  assign reg_req   = request;
  assign reg_addr  = address;
  assign reg_write = write;
  assign reg_wdata = data;

  // Leave the fabric port quiet
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata    = '0;
  assign ahb_hresp     = 1'b0;

endmodule
