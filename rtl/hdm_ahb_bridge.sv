// AHB-Lite slave and register handshake

module hdm_ahb_bridge (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // compute domain
  input  logic        compute_reset,
  output logic        reg_req,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [2:0] {
    READY,
    WRITE_DATA,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;

  logic compute_in_reset;
  logic ack_seen;

  // Synchronize the compute side
  // These flops keep sampling through a fabric reset, so the first cycle after
  // it sees the true compute reset and acknowledge.
  hdm_sync #(.WIDTH(1), .STAGES(2)) u_reset_sync (
    .clk   (ahb_hclk),
    .reset (1'b0),
    .d     (compute_reset),
    .q     (compute_in_reset)
  );

  hdm_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (ahb_hclk),
    .reset (1'b0),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  // Decode the address phase
  logic ready_state;
  logic transfer;
  logic refuse;
  logic accept;

  assign ready_state = (state == READY) || (state == ERROR_LAST);
  assign transfer    = ready_state && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign refuse      = (ahb_hsize != 3'b010) || compute_in_reset;
  assign accept      = transfer && !refuse;

  // Track the transfer
  logic done;

  assign done = (state == WAIT_ACK) && reg_req && ack_seen;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      state         <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      reg_req       <= 1'b0;
    end else begin
      unique case (state)
        READY, ERROR_LAST: begin
          if (transfer && refuse) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (accept && ahb_hwrite) begin
            state         <= WRITE_DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else if (accept) begin
            state         <= WAIT_ACK;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
            reg_req       <= !ack_seen;
          end else begin
            state         <= READY;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        WRITE_DATA: begin
          if (compute_in_reset) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            state   <= WAIT_ACK;
            reg_req <= !ack_seen;
          end
        end

        // Complete a served request even if the compute reset is seen at the
        // same time, because its effect has already happened.
        WAIT_ACK: begin
          if (done) begin
            state         <= READY;
            ahb_hreadyout <= 1'b1;
            reg_req       <= 1'b0;
          end else if (compute_in_reset) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            reg_req   <= 1'b0;
          end else if (!ack_seen) begin
            reg_req <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Hold the request fields
  // No reset here, and no load while ahb_hresetn is low, so a write whose
  // request is being withdrawn by a fabric reset stays whole on the compute side.
  // Keep these flops off clock gates, because a simulator may let a gated flop
  // see a bus input that the master changed in the same time step as the edge.
  logic address_load;
  logic data_load;

  assign address_load = accept && ahb_hresetn;
  assign data_load    = (state == WRITE_DATA) && ahb_hresetn;

  always_ff @(posedge ahb_hclk) begin
    if (address_load) begin
      reg_addr  <= ahb_haddr[11:2];
      reg_write <= ahb_hwrite;
    end
    if (data_load) begin
      reg_wdata <= ahb_hwdata;
    end
  end

  // Capture read data
  logic read_load;
  logic read_clock;

  assign read_load = done && !reg_write;

  hdm_clock_gate u_read_gate (
    .clk         (ahb_hclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    ahb_hrdata <= reg_rdata;
  end

  // Check the handshake
  hold_fields : assert property (
    @(posedge ahb_hclk) disable iff (!ahb_hresetn)
    reg_req |-> !(address_load || data_load)
  );

endmodule
