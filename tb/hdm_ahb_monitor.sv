// AHB-Lite slave response checker

module hdm_ahb_monitor #(
  parameter int READY_LOW_LIMIT = 40
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  output int          errors,
  output int          longest_wait
);
  timeunit 1ns;
  timeprecision 1ps;

  int low_run = 0;
  bit error_first = 0;
  bit data_phase = 0;
  bit data_zero_wait = 0;
  bit data_bad_size = 0;
  logic [2:0] data_size = 3'd2;
  int reset_edges = 0;

  initial begin
    errors = 0;
    longest_wait = 0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      // Check HREADYOUT high from the second edge in reset
      if (reset_edges >= 1 && !hreadyout) begin
        $display("ERROR %0t ahb: hreadyout low during ahb_hresetn", $realtime);
        errors++;
      end
      reset_edges++;
      low_run = 0;
      error_first = 0;
      data_phase = 0;
    end else begin
      reset_edges = 0;

      // Bound the wait states
      if (!hreadyout) begin
        low_run++;
        if (low_run > longest_wait) longest_wait = low_run;
        if (low_run == READY_LOW_LIMIT + 1) begin
          $display("ERROR %0t ahb: hreadyout low for more than %0d cycles", $realtime, READY_LOW_LIMIT);
          errors++;
        end
      end else begin
        low_run = 0;
      end

      // Check the two-cycle ERROR response
      if (error_first) begin
        if (!(hresp && hreadyout)) begin
          $display("ERROR %0t ahb: ERROR response not completed in its second cycle (hresp %b hreadyout %b)",
                   $realtime, hresp, hreadyout);
          errors++;
        end
        error_first = 0;
      end else if (hresp) begin
        if (hreadyout) begin
          $display("ERROR %0t ahb: hresp high with hreadyout high outside an ERROR response", $realtime);
          errors++;
        end else begin
          error_first = 1;
        end
      end

      // Check the data phase of the previous address phase
      if (data_phase) begin
        if (data_zero_wait && !(hreadyout && !hresp)) begin
          $display("ERROR %0t ahb: IDLE or BUSY transfer did not get a zero-wait OKAY", $realtime);
          errors++;
        end
        if (data_bad_size && hreadyout && !hresp) begin
          $display("ERROR %0t ahb: transfer of size %0d ended OKAY, expected ERROR", $realtime, 8 << data_size);
          errors++;
        end
        if (hready) data_phase = 0;
      end

      // Register a new address phase
      if (hready) begin
        data_phase = hsel;
        data_zero_wait = hsel && !htrans[1];
        data_bad_size = hsel && htrans[1] && hsize != 3'd2;
        data_size = hsize;
      end
    end
  end

endmodule
