--- a/tb/hdm_tb_pkg.sv
+++ b/tb/hdm_tb_pkg.sv
@@ -25,7 +25,9 @@
   localparam logic [11:0] REG_MEM_CMD = 12'h034;
   localparam logic [11:0] REG_MEM_DATA0 = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4844_0100 | LANES;
+  // Revision in ID bits 15:12
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h4844_0100 | {16'd0, REVISION, 12'd0} | LANES;
   localparam logic [31:0] CFG_RESET = 32'h0000_0020;
 
   // CTRL fields
--- a/tb/rabaul_hdm_tb.sv
+++ b/tb/rabaul_hdm_tb.sv
@@ -206,6 +206,20 @@
   bit auto_eff[2];
   int window_takes = 256;
 
+  // CFG write during the stream, both configurations and the samples seen under each
+  bit cfg_switch_on = 1'b0;
+  int cfg_switch_pol = 0;
+  logic [7:0] cfg_gain_old;
+  logic [7:0] cfg_gain_new;
+  int cfg_shift_old;
+  int cfg_shift_new;
+  bit cfg_switched;
+  longint cfg_switch_edge;
+  longint cfg_last_old_edge;
+  int cfg_old_samples;
+  int cfg_new_samples;
+  int cfg_mixed_samples;
+
   // Tables, with the LLRs of each word at every shift
   table_t table_cur[LANES];
   bit table_known[LANES][WORDS];
@@ -562,6 +576,73 @@
     return text;
   endfunction
 
+  // LLRs of the lanes of one polarization at one gain and shift
+  function automatic logic [47:0] config_llrs(int pol, sample_t s, logic [7:0] gain, int shift);
+    logic [47:0] llrs;
+    for (int k = 0; k < LANES_PER_POL; k++) begin
+      int lane;
+      int a;
+      lane = pol * LANES_PER_POL + k;
+      a = quantize(s.sample_i[lane], gain) * 16 + quantize(s.sample_q[lane], gain);
+      if (!table_known[lane][a]) fail($sformatf("bench: lane %0d word %0d unknown during the CFG check", lane, a));
+      llrs[24*k +: 24] = cur_lane_llrs(lane, a, shift);
+    end
+    return llrs;
+  endfunction
+
+  // LLRs under the old and the new CFG value, then old gain with new shift and new gain with old shift
+  typedef logic [3:0][47:0] config_llrs_t;
+
+  function automatic config_llrs_t config_hypotheses(int pol, sample_t s);
+    config_llrs_t result;
+    result[0] = config_llrs(pol, s, cfg_gain_old, cfg_shift_old);
+    result[1] = config_llrs(pol, s, cfg_gain_new, cfg_shift_new);
+    result[2] = config_llrs(pol, s, cfg_gain_old, cfg_shift_new);
+    result[3] = config_llrs(pol, s, cfg_gain_new, cfg_shift_old);
+    return result;
+  endfunction
+
+  function automatic bit config_distinct(config_llrs_t hypotheses);
+    for (int i = 0; i < 4; i++) begin
+      for (int j = i + 1; j < 4; j++) if (hypotheses[i] == hypotheses[j]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Old configuration up to one switch, the new one from there on, and no mixture
+  function automatic void check_config_switch(int pol, sample_t s, logic [47:0] observed);
+    config_llrs_t hypotheses;
+    string what;
+    hypotheses = config_hypotheses(pol, s);
+    what = $sformatf("CFG_%s write during the stream", pol_name(pol));
+    if (observed == hypotheses[0]) begin
+      if (cfg_switched) begin
+        fail($sformatf("%s: sample taken at edge %0d is back at the old configuration after the switch at edge %0d",
+                       what, s.take_edge, cfg_switch_edge));
+      end
+      cfg_old_samples++;
+      cfg_last_old_edge = s.take_edge;
+      checked_outputs++;
+    end else if (observed == hypotheses[1]) begin
+      if (!cfg_switched) begin
+        cfg_switched = 1'b1;
+        cfg_switch_edge = s.take_edge;
+      end
+      cfg_new_samples++;
+      checked_outputs++;
+    end else if (observed == hypotheses[2] || observed == hypotheses[3]) begin
+      bit old_gain;
+      old_gain = (observed == hypotheses[2]);
+      cfg_mixed_samples++;
+      fail($sformatf("%s: mixed sample taken at edge %0d, LLRs of the %s gain %0d with the %s shift %0d", what,
+                     s.take_edge, old_gain ? "old" : "new", old_gain ? cfg_gain_old : cfg_gain_new,
+                     old_gain ? "new" : "old", old_gain ? cfg_shift_new : cfg_shift_old));
+    end else begin
+      fail($sformatf("%s: sample taken at edge %0d fits neither configuration, LLRs 0x%012h, old 0x%012h, new 0x%012h",
+                     what, s.take_edge, observed, hypotheses[0], hypotheses[1]));
+    end
+  endfunction
+
   // Check the LLRs of one polarization against every hypothesis the bench still holds
   function automatic void check_pol(int pol, sample_t s, logic [47:0] observed);
     logic [47:0] expected;
@@ -569,6 +650,10 @@
     int lane_base;
     lane_base = pol * LANES_PER_POL;
     if (observed != '0) nonzero_outputs++;
+    if (cfg_switch_on && pol == cfg_switch_pol) begin
+      check_config_switch(pol, s, observed);
+      return;
+    end
 
     if (bld_active[pol]) begin
       bit any;
@@ -2262,6 +2347,12 @@
   task automatic test_protocol();
     note("reset values");
     check_defaults("reset value");
+    begin
+      logic [31:0] id;
+      reg_read(REG_ID, id);
+      if (id[15:12] != REVISION) fail($sformatf("ID 0x%08h has revision %0d, expected %0d", id, id[15:12], REVISION));
+      else note($sformatf("ID 0x%08h, revision %0d", id, id[15:12]));
+    end
 
     note("IDLE and BUSY transfers of every size, selected");
     for (int size = 0; size < 4; size++) begin
@@ -2859,6 +2950,82 @@
     $fclose(fd);
     if (blocks == 0) fail("no vector blocks read");
     vectors_on = 1'b0;
+
+    config_switch();
+  endtask
+
+  // Draw a sample whose LLRs on the lanes of pol tell all four gain and shift pairs apart
+  task automatic config_sample(int pol, output logic [16*LANES-1:0] data, output logic [4*LANES-1:0] dec);
+    sample_t s;
+    int tries;
+    tries = 0;
+    do begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        data[16*lane +: 16] = 16'(test_random(65536));
+        s.sample_i[lane] = data[16*lane +: 8];
+        s.sample_q[lane] = data[16*lane + 8 +: 8];
+      end
+      dec = 16'(test_random(65536));
+      tries++;
+    end while (!config_distinct(config_hypotheses(pol, s)) && tries < 1000);
+    if (tries >= 1000) fail("bench: no sample tells the CFG values apart");
+  endtask
+
+  // Write CFG_X once, gain and shift together, while a stream without idle cycles reads valid tables
+  task automatic config_switch();
+    longint write_start;
+    longint write_end;
+    logic [31:0] value;
+    note("CFG_X from gain 48, shift 1 to gain 140, shift 2 in one write during a stream without idle cycles");
+    reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "tables valid before the CFG write");
+    set_cfg(0, 48, 1);
+    cfg_gain_old = 8'd48;
+    cfg_shift_old = 1;
+    cfg_gain_new = 8'd140;
+    cfg_shift_new = 2;
+    value = {22'd0, 2'(cfg_shift_new), cfg_gain_new};
+
+    replay_data.delete();
+    replay_dec.delete();
+    for (int i = 0; i < 200; i++) begin
+      logic [16*LANES-1:0] data;
+      logic [4*LANES-1:0] dec;
+      config_sample(0, data, dec);
+      replay_data.push_back(data);
+      replay_dec.push_back(dec);
+    end
+
+    cfg_switch_pol = 0;
+    cfg_switched = 1'b0;
+    cfg_switch_edge = -1;
+    cfg_last_old_edge = -1;
+    cfg_old_samples = 0;
+    cfg_new_samples = 0;
+    cfg_mixed_samples = 0;
+    cfg_switch_on = 1'b1;
+    stream_start(STREAM_FULL, CONTENT_REPLAY);
+    clk_wait(40);
+    write_start = cycle;
+    reg_write(REG_CFG_X, value);
+    write_end = cycle;
+    while (stream_mode != STREAM_OFF) clk_wait(8);
+    stream_drain();
+    cfg_switch_on = 1'b0;
+    cfg_value[0] = value;
+    gain_eff[0] = cfg_gain_new;
+    shift_eff[0] = cfg_shift_new;
+    set_inverse(0);
+
+    note($sformatf("CFG_X written between edges %0d and %0d: %0d samples old up to edge %0d, %0d new from edge %0d, %0d mixed",
+                   write_start, write_end, cfg_old_samples, cfg_last_old_edge, cfg_new_samples, cfg_switch_edge,
+                   cfg_mixed_samples));
+    if (!cfg_switched || cfg_old_samples == 0) begin
+      fail("CFG_X write during the stream: the switch to the new configuration was not seen inside the stream");
+    end else if (cfg_switch_edge <= write_start || cfg_switch_edge > write_end) begin
+      fail($sformatf("CFG_X write during the stream: first new sample taken at edge %0d, outside the write (edges %0d to %0d)",
+                     cfg_switch_edge, write_start, write_end));
+    end
+    reg_check(REG_CFG_X, value, '1, "CFG_X after a write during the stream");
   endtask
 
   // ---------------------------------------------------------------------------
