diff --git a/rtl/lancelet_arm_scale.sv b/rtl/lancelet_arm_scale.sv
--- a/rtl/lancelet_arm_scale.sv
+++ b/rtl/lancelet_arm_scale.sv
@@ -1,27 +1,34 @@
-// Amplitude scaling of one arm, w = sat16(((y K) >> 15) + O). The products of y with
-// the low and high bytes of K are resolved in the first stage, the second adds them
-// with O * 2^15 (exact, since the shift is a floor) and keeps bits 32 to 15, and the
-// last stage saturates.
+// Amplitude scaling of one arm, w = sat16(((y K) >> 15) + O), for a 17-bit y. The
+// products of the low 16 bits of y with the low and high bytes of K are resolved in the
+// first stage, the second adds them with O * 2^15 (exact, since the shift is a floor) and
+// keeps bits 32 to 15, and the last stage adds the part of y beyond 16 bits and saturates.
 module lancelet_arm_scale (
   input  logic        clk,
   input  logic        rst,
-  input  logic [15:0] sine,
+  input  logic [16:0] sine,
   input  logic [15:0] scale,
   input  logic [15:0] offset,
   output logic [15:0] field
 );
 
   // y times each byte of K
+  // y is the 16-bit value of its low bits plus c 2^16, with c = y[15] - y[16] of -1, 0 or 1. The
+  // products take the low bits, and c K 2^16 is added as 2 c K after the shift. K and O change only
+  // when a chirp is accepted, never while a sample of the one before is in these stages, so the last
+  // stage may read K two cycles after the products did.
   logic signed [23:0] low_product;
   logic signed [23:0] high_product;
+  logic [1:0]         wrap_p;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       low_product <= '0;
       high_product <= '0;
+      wrap_p <= '0;
     end else begin
-      low_product <= 24'(signed'(sine) * signed'({1'b0, scale[7:0]}));
-      high_product <= 24'(signed'(sine) * signed'({1'b0, scale[15:8]}));
+      low_product <= 24'(signed'(sine[15:0]) * signed'({1'b0, scale[7:0]}));
+      high_product <= 24'(signed'(sine[15:0]) * signed'({1'b0, scale[15:8]}));
+      wrap_p <= {sine[16] && !sine[15], !sine[16] && sine[15]};
     end
   end
 
@@ -34,24 +41,41 @@
   logic unused_low;
   assign unused_low = ^total[14:0];
 
+  logic [1:0] wrap_s;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       shifted <= '0;
+      wrap_s <= '0;
     end else begin
       shifted <= total[32:15];
+      wrap_s <= wrap_p;
     end
   end
 
-  // saturate
+  // add 2 c K and saturate
+  logic signed [18:0] correction;
+  logic signed [18:0] corrected;
+
+  always_comb begin
+    case (wrap_s)
+      2'b01: correction = 19'({scale, 1'b0});
+      2'b10: correction = -19'({scale, 1'b0});
+      default: correction = '0;
+    endcase
+  end
+
+  assign corrected = 19'(shifted) + correction;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       field <= '0;
-    end else if (shifted > 18'sd32767) begin
+    end else if (corrected > 19'sd32767) begin
       field <= 16'h7fff;
-    end else if (shifted < -18'sd32768) begin
+    end else if (corrected < -19'sd32768) begin
       field <= 16'h8000;
     end else begin
-      field <= shifted[15:0];
+      field <= corrected[15:0];
     end
   end
 
diff --git a/rtl/lancelet_lane.sv b/rtl/lancelet_lane.sv
--- a/rtl/lancelet_lane.sv
+++ b/rtl/lancelet_lane.sv
@@ -175,8 +175,8 @@
   logic [7:0]  sine_address_q;
   logic [31:0] sine_word_i;
   logic [31:0] sine_word_q;
-  logic [15:0] sine_i;
-  logic [15:0] sine_q;
+  logic [16:0] sine_i;
+  logic [16:0] sine_q;
 
   lancelet_sram_256x32 u_qsine_i (
     .clk     (clk),
diff --git a/rtl/lancelet_ring.sv b/rtl/lancelet_ring.sv
--- a/rtl/lancelet_ring.sv
+++ b/rtl/lancelet_ring.sv
@@ -73,7 +73,7 @@
   localparam int LINKS = 2;
 
   localparam logic [16:0] TABLE_READ_END = 17'(16'h4000 + 1024 * LANES);
-  localparam logic [31:0] ID_VALUE       = {8'h00, 8'(LANES), 8'h03, 8'h4C};
+  localparam logic [31:0] ID_VALUE       = {8'h00, 8'(LANES), 8'h04, 8'h4C};
 
   typedef enum logic [2:0] {
     ACT_ERROR      = 3'd0,
diff --git a/rtl/lancelet_sine_lookup.sv b/rtl/lancelet_sine_lookup.sv
--- a/rtl/lancelet_sine_lookup.sv
+++ b/rtl/lancelet_sine_lookup.sv
@@ -1,6 +1,7 @@
 // Quarter-wave sine of one arm. The phase word is offset and folded into a table
 // address, and the entry is interpolated in one stage and given the quadrant sign two
-// stages later.
+// stages later. Any table word is allowed, so the interpolated value and the signed
+// sine take 17 bits.
 module lancelet_sine_lookup (
   input  logic        clk,
   input  logic        rst,
@@ -8,7 +9,7 @@
   input  logic [17:0] phase_offset,
   output logic [7:0]  address,
   input  logic [31:0] table_word,
-  output logic [15:0] sine
+  output logic [16:0] sine
 );
 
   // offset and fold
@@ -54,8 +55,13 @@
   end
 
   // V + ((S f) >> 8), exact from the 24-bit sum because V * 256 has no low bits
+  // The sum needs 25 bits. Both terms fit in 24, so its sign is theirs where they agree and bit 23 of
+  // the 24-bit sum where they differ. We keep the signs of the terms and form bit 16 a stage later,
+  // because the sum's carry chain leaves no time for it here.
   logic signed [23:0] total;
   logic [15:0]        interpolated;
+  logic               value_negative_p;
+  logic               product_negative_p;
   logic               negative_p;
 
   assign total = (24'(signed'(value_d)) <<< 8) + 24'(signed'(slope_d) * signed'({1'b0, fraction_d}));
@@ -66,23 +72,31 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       interpolated <= '0;
+      value_negative_p <= 1'b0;
+      product_negative_p <= 1'b0;
       negative_p <= 1'b0;
     end else begin
       interpolated <= total[23:8];
+      value_negative_p <= value_d[15];
+      product_negative_p <= slope_d[15] && fraction_d != '0;
       negative_p <= negative_d;
     end
   end
 
   // magnitude
-  logic [15:0] magnitude;
+  logic [16:0] magnitude;
+  logic        interpolated_top;
   logic        negative_m;
 
+  assign interpolated_top = (value_negative_p && product_negative_p)
+                         || ((value_negative_p || product_negative_p) && interpolated[15]);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       magnitude <= '0;
       negative_m <= 1'b0;
     end else begin
-      magnitude <= interpolated;
+      magnitude <= {interpolated_top, interpolated};
       negative_m <= negative_p;
     end
   end
diff --git a/tb/lancelet_tb.sv b/tb/lancelet_tb.sv
--- a/tb/lancelet_tb.sv
+++ b/tb/lancelet_tb.sv
@@ -1898,7 +1898,7 @@
     expect_reg(A_LINK_STATUS, 32'h3);
     check_reset_flags_cleared(3'b100);
 
-    // First frame with byte 0 at R + 3 is acted on, and the ID after a ring reset carries version 0x03
+    // First frame with byte 0 at R + 3 is acted on, and the ID after a ring reset carries version 0x04
     ring_reset_pulse(4);
     write_reg(A_SCRATCH, 32'h2222_0000);
     expect_reg(A_SCRATCH, 32'h2222_0000);
@@ -4118,6 +4118,119 @@
     expect_reg(A_CHIRP_COUNT, 1);
   endtask
 
+  // Quarter-sine words whose interpolation passes 16 bits
+
+  int steady_checked;
+
+  // The last chirp's samples share one phase word, so every lane of an arm carries one code
+  task automatic expect_steady_codes(input string name, input int cycles, input int code_i, input int code_q);
+    longint first;
+    int model_i;
+    int model_q;
+    int pin_i;
+    int pin_q;
+    first = dac.last_accept + 19;
+
+    // Bench model against the codes worked out from the formulas
+    for (longint n = first; n < first + cycles; n++) begin
+      if (!dac.expect_i.exists(n)) begin
+        fail($sformatf("wide_sine: %s, no expected samples at cycle %0d", name, n));
+        return;
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        model_i = int'($signed(dac.expect_i[n][10 * lane +: 10]));
+        model_q = int'($signed(dac.expect_q[n][10 * lane +: 10]));
+        if (model_i != code_i || model_q != code_q)
+          fail($sformatf("wide_sine: %s, bench model gives lane %0d I %0d Q %0d, expected I %0d Q %0d", name,
+                         lane, model_i, model_q, code_i, code_q));
+      end
+    end
+
+    // Pins, sample by sample
+    for (longint n = first; n < first + cycles; n++) begin
+      while (dac.cycle < n) @(negedge clk_core);
+      for (int lane = 0; lane < LANES; lane++) begin
+        pin_i = int'($signed(dac_i[10 * lane +: 10]));
+        pin_q = int'($signed(dac_q[10 * lane +: 10]));
+        if (pin_i != code_i)
+          fail($sformatf("wide_sine: %s, edge %0d after the trigger, lane %0d I is %0d, expected %0d", name,
+                         n - dac.last_accept, lane, pin_i, code_i));
+        if (pin_q != code_q)
+          fail($sformatf("wide_sine: %s, edge %0d after the trigger, lane %0d Q is %0d, expected %0d", name,
+                         n - dac.last_accept, lane, pin_q, code_q));
+        steady_checked += 2;
+      end
+    end
+    dac.wait_idle();
+  endtask
+
+  // Table words whose interpolation passes 16 bits, run after the table run
+  task automatic run_wide_sine();
+    steady_checked = 0;
+    power_up();
+    load_tables();
+
+    // V = 30000 and S = 20000 at entry 100 of every quarter-sine macro
+    table_write_done(0, 100, {16'd20000, 16'd30000});
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_table(4 * lane, 100);
+      expect_table(4 * lane + 1, 100);
+    end
+
+    // I at quadrant 0, entry 100, fraction 240: m = 48750, w = 24375
+    write_profile(0, make_profile(40'h0, 40'hD9_3C00_0000, 16'h8000, 1, 40'h0, 16));
+    core_settle();
+    trigger_next(0);
+    expect_steady_codes("reset gains", chirp_cycles(16), 273, -128);
+
+    // Q at quadrant 3 folds onto entry 100 with fraction 200: y = -45625
+    write_reg(A_IQ_SKEW, 32'h0000_3647);
+    core_settle();
+    trigger_next(0);
+    expect_steady_codes("skew 0x3647", chirp_cycles(16), 273, -235);
+
+    // I at quadrant 2 and Q at quadrant 1: y = -48750 and 45625
+    write_profile(1, make_profile(40'h0, 40'h59_3C00_0000, 16'h8000, 1, 40'h0, 16));
+    core_settle();
+    trigger_next(1);
+    expect_steady_codes("quadrants 2 and 1", chirp_cycles(16), -273, 235);
+
+    // K = 65534 saturates w at 32767 on I and at -32768 on Q
+    write_profile(2, make_profile(40'h0, 40'hD9_3C00_0000, 16'hFFFF, 1, 40'h0, 16));
+    write_reg(A_GAIN_I, 32'h0000_FFFF);
+    write_reg(A_GAIN_Q, 32'h0000_FFFF);
+    core_settle();
+    trigger_next(2);
+    expect_steady_codes("full scale", chirp_cycles(16), 511, -480);
+
+    // I steps through every fraction of entry 100, and the offsets saturate the top of it
+    write_profile(3, make_profile(40'h00_0040_0000, 40'hD9_0000_0000, 16'h8000, 1, 40'h0, 256));
+    write_reg(A_GAIN_I, 32'h0000_8000);
+    write_reg(A_GAIN_Q, 32'h0000_8000);
+    write_reg(A_OFFSET_I, 32'h0000_2000);
+    write_reg(A_OFFSET_Q, 32'h0000_E000);
+    core_settle();
+    trigger_next(3);
+    dac.wait_idle();
+
+    // Specified entry back, read from every macro and used by the first chirp again
+    table_write_done(0, 100, sine_word(100));
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_table(4 * lane, 100);
+      expect_table(4 * lane + 1, 100);
+    end
+    write_reg(A_OFFSET_I, 32'h0);
+    write_reg(A_OFFSET_Q, 32'h0);
+    write_reg(A_IQ_SKEW, 32'h0);
+    core_settle();
+    trigger_next(0);
+    dac.wait_idle();
+    expect_reg(A_CHIRP_COUNT, 6);
+    expect_reg(A_CORE_STATUS, 0);
+    $display("wide_sine: %0d codes against worked values, %0d samples per arm against the bench model",
+             steady_checked, dac.samples_checked);
+  endtask
+
   // Watchdog and run selection
 
   initial begin
@@ -4140,7 +4253,10 @@
       "reset_core": run_reset_core();
       "reset_mon": run_reset_mon();
       "reset_ring": run_reset_ring();
-      "table": run_table();
+      "table": begin
+        run_table();
+        run_wide_sine();
+      end
       "bias": run_bias();
       "retrigger": run_retrigger();
       "split": run_split();
diff --git a/tb/lancelet_tb_dac.sv b/tb/lancelet_tb_dac.sv
--- a/tb/lancelet_tb_dac.sv
+++ b/tb/lancelet_tb_dac.sv
@@ -204,9 +204,9 @@
     word = sine_table[position[15:8]];
     value = signed16(word[15:0]);
     step = signed16(word[31:16]);
+    // A table word may lift m past 16 bits, and m and y must reach the scale stage's saturation unwrapped
     m = value + ((step * int'(position[7:0])) >>> 8);
-    m = signed16(16'(m));
-    if (x[17]) m = signed16(16'(-m));
+    if (x[17]) m = -m;
     return m;
   endfunction
 
diff --git a/tb/lancelet_tb_pkg.sv b/tb/lancelet_tb_pkg.sv
--- a/tb/lancelet_tb_pkg.sv
+++ b/tb/lancelet_tb_pkg.sv
@@ -69,7 +69,7 @@
   // Reset values
   localparam bit [31:0] DITHER_PERIOD_RESET = 32'h0000_8654;
   localparam bit [31:0] LOOP_GAIN_RESET = 32'h0000_1F1F;
-  localparam bit [31:0] ID_VALUE = {8'h00, 8'(LANES), 8'h03, 8'h4C};  // version 0x03; releases 1.0 and 1.1 read 0x01 and 0x02
+  localparam bit [31:0] ID_VALUE = {8'h00, 8'(LANES), 8'h04, 8'h4C};  // version 0x04
 
   typedef struct packed {
     logic [39:0] f0;
