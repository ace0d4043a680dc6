diff --git a/rtl/lancelet.sv b/rtl/lancelet.sv
index 2889561..52cd78f 100644
--- a/rtl/lancelet.sv
+++ b/rtl/lancelet.sv
@@ -375,7 +375,9 @@ module lancelet #(
     .mon_in_reset        (ring_mon_in_reset)
   );
 
-  lancelet_link #(.FAR_STAGES(3)) u_link_core (
+  // The core takes a request at most every six cycles, and its next push can follow a table access's
+  // answer by three.
+  lancelet_link #(.FAR_STAGES(3), .FAR_POP_INTERVAL(6), .FAR_PUSH_INTERVAL(3)) u_link_core (
     .ring_clk            (clk_ring),
     .ring_rst            (rst_ring),
     .ring_req_push       (ring_core_push),
@@ -422,7 +424,8 @@ module lancelet #(
   logic        mon_rsp_ready;
   logic        mon_link_ready;
 
-  lancelet_link #(.FAR_STAGES(2)) u_link_mon (
+  // The monitor takes a queued write every other cycle and answers at most every third.
+  lancelet_link #(.FAR_STAGES(2), .FAR_POP_INTERVAL(2), .FAR_PUSH_INTERVAL(3)) u_link_mon (
     .ring_clk            (clk_ring),
     .ring_rst            (rst_ring),
     .ring_req_push       (ring_mon_push),
diff --git a/rtl/lancelet_async_fifo.sv b/rtl/lancelet_async_fifo.sv
index f7d228e..7be2fa8 100644
--- a/rtl/lancelet_async_fifo.sv
+++ b/rtl/lancelet_async_fifo.sv
@@ -4,10 +4,13 @@
 // through synchronizers. Each side's clear and hold come from the link-reset handshake and
 // not from its domain reset, because one half must not clear while the other still reads it.
 module lancelet_async_fifo #(
-  parameter int WIDTH     = 8,
-  parameter int DEPTH     = 8,
-  parameter int WR_STAGES = 2,
-  parameter int RD_STAGES = 2
+  parameter int WIDTH       = 8,
+  parameter int DEPTH       = 8,
+  parameter int WR_STAGES   = 2,
+  parameter int RD_STAGES   = 2,
+  // fewest cycles of its own clock between two steps of each pointer
+  parameter int WR_INTERVAL = 1,
+  parameter int RD_INTERVAL = 1
 ) (
   input  logic             wr_clk,
   input  logic             wr_clear,
@@ -119,4 +122,17 @@ module lancelet_async_fifo #(
   assign rd_valid = valid_q;
   assign rd_data  = head_q;
 
+  // pointer spacing
+  // A Gray pointer crosses safely only if it never steps twice within the delay bound of its path, so we
+  // check the spacing that the link states for each end. The checks are plain expressions over $past,
+  // because the open tools that read the RTL take no implication or repetition operators, and they count
+  // only known steps, so that a four-state run from power-up passes the cycles before the first clear.
+  for (genvar k = 1; k < WR_INTERVAL; k++) begin : gen_wr_spacing
+    wr_spacing: assert property (@(posedge wr_clk) !(push_ok === 1'b1 && $past(push_ok, k) === 1'b1));
+  end
+
+  for (genvar k = 1; k < RD_INTERVAL; k++) begin : gen_rd_spacing
+    rd_spacing: assert property (@(posedge rd_clk) !(pop_ok === 1'b1 && $past(pop_ok, k) === 1'b1));
+  end
+
 endmodule
diff --git a/rtl/lancelet_bias.sv b/rtl/lancelet_bias.sv
index dd02dfe..439b6cf 100644
--- a/rtl/lancelet_bias.sv
+++ b/rtl/lancelet_bias.sv
@@ -204,21 +204,25 @@ module lancelet_bias (
 
   logic [2:0][23:0] state;
   logic [2:0][15:0] word;
+  logic [2:0]       bias_written;
 
-  // A BIASi write in the cycle of an update wins over it.
+  // A BIASi write in either cycle of an update cancels that loop's update, so the written word holds until
+  // the next window. A write in the first cycle is remembered for one cycle to skip the word step.
   always_ff @(posedge clk) begin
     if (rst) begin
-      update2     <= 1'b0;
-      update3     <= 1'b0;
-      state       <= {3{24'h800000}};
-      word        <= {3{16'h8000}};
-      error_word2 <= '0;
-      error_word3 <= '0;
+      update2      <= 1'b0;
+      update3      <= 1'b0;
+      state        <= {3{24'h800000}};
+      word         <= {3{16'h8000}};
+      bias_written <= '0;
+      error_word2  <= '0;
+      error_word3  <= '0;
     end else begin
-      update2     <= update1;
-      update3     <= update2;
-      error_word2 <= error_word1;
-      error_word3 <= error_word2;
+      update2      <= update1;
+      update3      <= update2;
+      bias_written <= bias_write;
+      error_word2  <= error_word1;
+      error_word3  <= error_word2;
       for (int i = 0; i < 3; i++) begin
         if (bias_write[i]) begin
           state[i] <= {bias_write_data, 8'h00};
@@ -227,7 +231,7 @@ module lancelet_bias (
           if (update1 && loop_enable[i]) begin
             state[i] <= next_state(state[i], integral_step[i], amplitude[i]);
           end
-          if (update2 && loop_enable[i]) begin
+          if (update2 && loop_enable[i] && !bias_written[i]) begin
             word[i] <= next_word(state[i][23:8], proportional_step[i], amplitude[i]);
           end
         end
diff --git a/rtl/lancelet_link.sv b/rtl/lancelet_link.sv
index 38c4b7e..e731b1e 100644
--- a/rtl/lancelet_link.sv
+++ b/rtl/lancelet_link.sv
@@ -4,9 +4,12 @@
 // requesting half clear and drop its request. The handshake is four-phase, and after a reset
 // a half waits to read the acknowledge low before it takes a high one as its answer.
 module lancelet_link #(
-  parameter int REQ_DEPTH  = 8,
-  parameter int RSP_DEPTH  = 4,
-  parameter int FAR_STAGES = 3
+  parameter int REQ_DEPTH         = 8,
+  parameter int RSP_DEPTH         = 4,
+  parameter int FAR_STAGES        = 3,
+  // fewest far cycles between two pops and between two pushes of the far end
+  parameter int FAR_POP_INTERVAL  = 1,
+  parameter int FAR_PUSH_INTERVAL = 1
 ) (
   // ring side
   input  logic        ring_clk,
@@ -47,6 +50,10 @@ module lancelet_link #(
   localparam int REQ_WIDTH   = 3 + 16 + 32 + 1;
   localparam int RSP_WIDTH   = 1 + 32 + 1;
 
+  // The ring pushes at most one request a frame, and a frame is eight bytes and an idle cycle. It pops a
+  // response in any cycle, so its read pointer has no interval to check.
+  localparam int RING_PUSH_INTERVAL = 9;
+
   typedef enum logic [1:0] {
     REQUEST = 2'd0,
     RELEASE = 2'd1,
@@ -172,10 +179,12 @@ module lancelet_link #(
 
   // request FIFO, ring to far
   lancelet_async_fifo #(
-    .WIDTH     (REQ_WIDTH),
-    .DEPTH     (REQ_DEPTH),
-    .WR_STAGES (RING_STAGES),
-    .RD_STAGES (FAR_STAGES)
+    .WIDTH       (REQ_WIDTH),
+    .DEPTH       (REQ_DEPTH),
+    .WR_STAGES   (RING_STAGES),
+    .RD_STAGES   (FAR_STAGES),
+    .WR_INTERVAL (RING_PUSH_INTERVAL),
+    .RD_INTERVAL (FAR_POP_INTERVAL)
   ) u_req_fifo (
     .wr_clk   (ring_clk),
     .wr_clear (ring_clear),
@@ -193,10 +202,11 @@ module lancelet_link #(
 
   // response FIFO, far to ring
   lancelet_async_fifo #(
-    .WIDTH     (RSP_WIDTH),
-    .DEPTH     (RSP_DEPTH),
-    .WR_STAGES (FAR_STAGES),
-    .RD_STAGES (RING_STAGES)
+    .WIDTH       (RSP_WIDTH),
+    .DEPTH       (RSP_DEPTH),
+    .WR_STAGES   (FAR_STAGES),
+    .RD_STAGES   (RING_STAGES),
+    .WR_INTERVAL (FAR_PUSH_INTERVAL)
   ) u_rsp_fifo (
     .wr_clk   (far_clk),
     .wr_clear (far_clear),
diff --git a/rtl/lancelet_ring.sv b/rtl/lancelet_ring.sv
index 2226825..6ee3249 100644
--- a/rtl/lancelet_ring.sv
+++ b/rtl/lancelet_ring.sv
@@ -73,7 +73,7 @@ module lancelet_ring #(
   localparam int LINKS = 2;
 
   localparam logic [16:0] TABLE_READ_END = 17'(16'h4000 + 1024 * LANES);
-  localparam logic [31:0] ID_VALUE       = {8'h00, 8'(LANES), 8'h01, 8'h4C};
+  localparam logic [31:0] ID_VALUE       = {8'h00, 8'(LANES), 8'h02, 8'h4C};
 
   typedef enum logic [2:0] {
     ACT_ERROR      = 3'd0,
diff --git a/rtl/lancelet_trace.sv b/rtl/lancelet_trace.sv
index 63abe60..b4ab56b 100644
--- a/rtl/lancelet_trace.sv
+++ b/rtl/lancelet_trace.sv
@@ -55,17 +55,22 @@ module lancelet_trace (
   // start and stop
   logic [3:0] active;
   logic       done_q;
+  logic       chirp_trigger;
   logic       start;
   logic       stop;
+  logic       capture_end;
   logic [3:0] last_write;
 
   assign running = |active;
   assign done    = done_q;
 
-  // A write always clears done, so the host rearms the chirp start by writing TRACE_CONTROL again.
-  assign start = control_write ? control_data[0] & control_data[1] & ~running
-                               : armed & start_on_chirp & chirp_start & ~running & ~done_q;
-  assign stop  = control_write & ~control_data[0];
+  // A write clears done, so the host rearms the chirp start by writing TRACE_CONTROL again. A chirp start
+  // in the cycle of a write that keeps armed set is taken under the settings from before the write.
+  assign chirp_trigger = armed & start_on_chirp & chirp_start & (~done_q | control_write);
+  assign start         = ~running & (control_write ? control_data[0] & (control_data[1] | chirp_trigger)
+                                                   : chirp_trigger);
+  assign stop          = control_write & ~control_data[0];
+  assign capture_end   = running & ((active & ~last_write) == '0);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -80,10 +85,11 @@ module lancelet_trace (
         active <= active & ~last_write;
       end
 
-      if (control_write) begin
-        done_q <= 1'b0;
-      end else if (running && (active & ~last_write) == '0) begin
+      // The end of a capture sets done even under a write in the same cycle.
+      if (capture_end) begin
         done_q <= 1'b1;
+      end else if (control_write) begin
+        done_q <= 1'b0;
       end
     end
   end
diff --git a/tb/lancelet_tb.sv b/tb/lancelet_tb.sv
index a034727..34bbc9f 100644
--- a/tb/lancelet_tb.sv
+++ b/tb/lancelet_tb.sv
@@ -967,6 +967,124 @@ module lancelet_tb;
     check_reset_flags_cleared(3'b100);
   endtask
 
+  // Writes that meet an event (interface, "Writes that meet an event")
+  //
+  // Only ports are watched. With a dither amplitude of zero a bias pin carries W_i itself, launched one clk_mon
+  // edge after W_i changes, so the cycle at which a written word first shows on the pins gives the write edge
+  // of that write in the same count as every other change of the pin. A monitor write that shows nowhere is
+  // placed between two BIAS2 writes in back-to-back frames: the ring and monitor clocks keep one phase, so its
+  // write edge lies as far from its byte 0 as theirs do, and the bench checks that they agree.
+
+  localparam int PIN_DEPTH = 8192;
+
+  longint      mon_edges = 0;
+  longint      pins_seen = 0;
+  realtime     mon_edge_time [PIN_DEPTH];
+  logic [15:0] pin_history [3][PIN_DEPTH];
+  longint      core_edges = 0;
+  realtime     core_edge_time [64];
+  int          marker_count = 0;
+
+  // Rising clk_mon edges counted as the monitor model counts them, and the bias pins seen after each, recorded
+  // up to cycle pins_seen
+  always @(posedge clk_mon) begin
+    mon_edges++;
+    mon_edge_time[int'(mon_edges % PIN_DEPTH)] = $realtime;
+  end
+
+  always @(negedge clk_mon) begin
+    pin_history[0][int'(mon_edges % PIN_DEPTH)] = bias_word0;
+    pin_history[1][int'(mon_edges % PIN_DEPTH)] = bias_word1;
+    pin_history[2][int'(mon_edges % PIN_DEPTH)] = bias_word2;
+    pins_seen = mon_edges;
+  end
+
+  // Rising clk_core edges, counted as the trigger driver counts them
+  always @(posedge clk_core) begin
+    core_edges++;
+    core_edge_time[int'(core_edges % 64)] = $realtime;
+  end
+
+  // clk_mon edge count at time t, with the clock running steadily since or until then
+  function automatic longint mon_index_at(realtime t);
+    realtime last;
+    last = mon_edge_time[int'(mon_edges % PIN_DEPTH)];
+    return mon_edges + longint'($floor((t - last) / (2.0 * mon_half) + 1.0e-6));
+  endfunction
+
+  function automatic realtime mon_edge_at(longint n);
+    return mon_edge_time[int'(mon_edges % PIN_DEPTH)] + real'(n - mon_edges) * 2.0 * mon_half;
+  endfunction
+
+  function automatic realtime core_edge_at(longint n);
+    return core_edge_time[int'(core_edges % 64)] + real'(n - core_edges) * 2.0 * core_half;
+  endfunction
+
+  function automatic longint core_index_near(realtime t);
+    realtime last;
+    last = core_edge_time[int'(core_edges % 64)];
+    return core_edges + longint'($floor((t - last) / (2.0 * core_half) + 0.5));
+  endfunction
+
+  function automatic bit [15:0] pin_at(int i, longint n);
+    return pin_history[i][int'(n % PIN_DEPTH)];
+  endfunction
+
+  // First cycle in [from, to] at which bias pin i shows value, or -1
+  function automatic longint pin_first(int i, bit [15:0] value, longint from, longint to);
+    for (longint n = from; n <= to; n++) if (pin_at(i, n) == value) return n;
+    return -1;
+  endfunction
+
+  // First cycle in [from, to] at which bias pin i is not value, or -1
+  function automatic longint pin_differs(int i, bit [15:0] value, longint from, longint to);
+    for (longint n = from; n <= to; n++) if (pin_at(i, n) != value) return n;
+    return -1;
+  endfunction
+
+  // A write whose frame starts at the next ring cycle, with the clk_mon count at its byte 0
+  task automatic marked_write(input bit [15:0] address, input bit [31:0] data, output longint byte0);
+    write_reg(address, data);
+    byte0 = mon_index_at(ring.byte0_time);
+  endtask
+
+  // A monitor write between two BIAS2 writes in back-to-back frames, BIAS2 with no dither and no loop. Its
+  // write edge is as far from its byte 0 as the write edges of the two BIAS2 writes, which show on the pins.
+  longint write_latency = -1;
+
+  task automatic bracketed_write(input bit [15:0] address, input bit [31:0] data, output longint write_edge);
+    longint    byte0 [3];
+    longint    mark_edge [2];
+    bit [15:0] mark [2];
+    mark[0] = 16'h1000 + 16'(32 * marker_count);
+    mark[1] = mark[0] + 16'd16;
+    marker_count = (marker_count + 1) % 1500;
+    marked_write(A_BIAS0 + 16'd2, {16'h0, mark[0]}, byte0[0]);
+    marked_write(address, data, byte0[1]);
+    marked_write(A_BIAS0 + 16'd2, {16'h0, mark[1]}, byte0[2]);
+    repeat (12) @(negedge clk_mon);
+    for (int k = 0; k < 2; k++) begin
+      mark_edge[k] = pin_first(2, mark[k], byte0[2 * k], pins_seen);
+      if (mark_edge[k] >= 0) mark_edge[k]--;
+    end
+    write_edge = -1;
+    if (mark_edge[0] < 0 || mark_edge[1] < 0 || mark_edge[0] - byte0[0] != mark_edge[1] - byte0[2]) begin
+      fail($sformatf("bench: BIAS2 marks 0x%04h and 0x%04h around the write 0x%04h = 0x%08h took edges %0d and %0d after byte 0 at %0d and %0d",
+                     mark[0], mark[1], address, data, mark_edge[0], mark_edge[1], byte0[0], byte0[2]));
+    end else begin
+      write_latency = mark_edge[0] - byte0[0];
+      write_edge = byte0[1] + write_latency;
+    end
+  endtask
+
+  // clk_mon count of the sample whose counter ADC value (count mod 4096) is value, the one nearest to near
+  function automatic longint sample_cycle(bit [11:0] value, longint near);
+    longint base;
+    base = near - (((near - longint'(value)) % 4096) + 4096) % 4096;
+    if (near - base > 2048) base += 4096;
+    return base;
+  endfunction
+
   // Profiles
 
   // The last segment is stretched to fill the last cycle, so that every cycle of a chirp carries LANES samples
@@ -1445,10 +1563,15 @@ module lancelet_tb;
     expect_reg(A_LINK_STATUS, 32'h3);
     check_reset_flags_cleared(3'b100);
 
-    // First frame with byte 0 at R + 3 is acted on
+    // First frame with byte 0 at R + 3 is acted on, and the ID after a ring reset carries version 0x02
     ring_reset_pulse(4);
     write_reg(A_SCRATCH, 32'h2222_0000);
     expect_reg(A_SCRATCH, 32'h2222_0000);
+    read_reg(A_ID, data);
+    if (data != ID_VALUE)
+      fail($sformatf("reset_ring: ID reads 0x%08h after a ring reset, expected 0x%08h (version 0x02)", data, ID_VALUE));
+    else
+      $display("reset_ring: ID reads 0x%08h after a ring reset, version 0x%02h", data, data[15:8]);
 
     // A frame starting at R + 2 is dropped whole
     @(negedge clk_ring);
@@ -1741,6 +1864,179 @@ module lancelet_tb;
     dac.wait_idle();
   endtask
 
+  // R4-1: BIAS0 writes swept across the two edges of loop 0's update. With d_0 = 0 the pins carry W_0. The
+  // counter ADC repeats every window and the dither period is 2, so every window ends with the same error e,
+  // of 2048 in size (64 sample pairs 32 apart), and with an integral shift of 0 the integrator stays a multiple
+  // of 256. An update then moves the pins by e/256 = 8 in size, and an update that starts from a written word W
+  // (S = 256 W) gives W + e/256 + (e >> 1). A write lands on a clk_mon edge fixed by its frame, two edges per
+  // ring cycle, so the windows are moved by one clk_mon cycle against the ring clock in each half of the sweep
+  // by releasing the monitor reset one cycle later: the free-running count, and with it the windows, start at
+  // the reset.
+  task automatic bias_write_meets_update();
+    localparam int WINDOW = 128;
+    string    edge_name [4];
+    string    landed;
+    bit       hit [4];
+    bit       other_loops;
+    int       trials;
+    landed = "";
+    other_loops = 1'b0;
+    edge_name = '{"one cycle before the first edge", "on the first edge", "on the second edge",
+                  "one cycle after the second edge"};
+    hit = '{1'b0, 1'b0, 1'b0, 1'b0};
+    trials = 0;
+    monitor.dither_check = 1'b0;
+    monitor.mode = monitor.ADC_COUNTER;
+    monitor.counter_step = 4096 / WINDOW;
+    for (int half = 0; half < 3 && !(hit[0] && hit[1] && hit[2] && hit[3] && other_loops); half++) begin
+      longint byte0;
+      longint latency;
+      longint update;
+      longint previous;
+      int     step;
+      int     delta;
+      bit     exact;
+      write_reg(A_LOOP_CONTROL, 32'h0);
+      @(negedge clk_ring);
+      mon_reset_pulse(4 + half);
+      ring_after_rise(mon_rise);
+      write_reg(A_DITHER_PERIOD, 32'h7111);
+      write_reg(A_LOOP_GAIN, 32'h0001);
+      marked_write(A_BIAS0, 32'h5000, byte0);
+      write_reg(A_LOOP_CONTROL, 32'h1);
+      repeat (4 * WINDOW) @(negedge clk_mon);
+
+      // Write latency from the first write, and the windows from the last two updates on the pins
+      latency = pin_first(0, 16'h5000, byte0, pins_seen) - 1 - byte0;
+      update = -1;
+      for (longint n = pins_seen; n > pins_seen - WINDOW && update < 0; n--)
+        if (pin_at(0, n) != pin_at(0, n - 1)) update = n;
+      previous = update - WINDOW;
+      step = int'(pin_at(0, update)) - int'(pin_at(0, previous));
+      if (latency < 0 || update < 0 || pin_at(0, previous) == pin_at(0, previous - 1) ||
+          pin_differs(0, pin_at(0, previous), previous, update - 1) >= 0 || (step != 8 && step != -8)) begin
+        fail($sformatf("bias: loop 0 with d 0, window %0d and shifts 0 and 1 moved its pins by %0d between cycles %0d and %0d, expected updates %0d cycles apart moving by 8 (write latency %0d)",
+                       WINDOW, step, previous, update, WINDOW, latency));
+        break;
+      end
+      // e = 256 step, and an update from S = 256 W gives W + step + (e >> 1)
+      delta = step + ((256 * step) >>> 1);
+
+      for (int t = 0; t < 4; t++) begin
+        int        aim;
+        longint    first_edge;
+        longint    start;
+        longint    shown;
+        longint    offset;
+        longint    read_byte0;
+        longint    bad;
+        bit [15:0] w;
+        bit [15:0] held;
+        bit [15:0] next;
+        bit [31:0] data;
+        int        failed;
+        aim = (t == 0) ? 0 : (t == 1) ? 2 : (t == 2) ? -2 : 4;
+        while (update - 2 + aim - latency - 4 <= mon_edges) update += WINDOW;
+        first_edge = update - 2;
+        start = first_edge + aim - latency;
+        while (mon_edges < start - 3) @(negedge clk_mon);
+        do @(negedge clk_ring); while (mon_index_at($realtime) < start - 1);
+        ring.align_now();
+        w = (trials % 2 == 0) ? 16'h3000 + 16'(64 * trials) : 16'hB000 + 16'(64 * trials);
+        trials++;
+        marked_write(A_BIAS0, {16'h0, w}, byte0);
+        read_reg(A_BIAS0, data);
+        read_byte0 = mon_index_at(ring.byte0_time);
+        while (pins_seen < update + WINDOW + 2) @(negedge clk_mon);
+        shown = pin_first(0, w, byte0, update + WINDOW);
+        if (shown < 0) begin
+          fail($sformatf("bias: BIAS0 write 0x%04h (byte 0 at cycle %0d) never showed on bias_word0", w, byte0));
+          continue;
+        end
+        offset = shown - 1 - first_edge;
+        exact = (offset == aim);
+        landed = $sformatf("%s %0d", landed, offset);
+        // Before the update the write is ordinary and the update starts from it; on either edge the update is
+        // cancelled and W holds until the next window's update, which starts from it; after the update W holds
+        // until the next window's update likewise.
+        held = (offset <= -1) ? w + 16'(delta) : w;
+        next = (offset <= -1) ? w + 16'(delta + step) : w + 16'(delta);
+        failed = failures;
+        bad = pin_differs(0, w, shown, ((offset <= -1) ? update : update + WINDOW) - 1);
+        if (bad < 0 && offset <= -1) bad = pin_differs(0, held, update, update + WINDOW - 1);
+        if (bad >= 0) begin
+          if (offset <= -1)
+            fail($sformatf("bias: BIAS0 write 0x%04h at clk_mon edge %0d, %0d from the first edge %0d of loop 0's update: bias_word0 0x%04h in cycle %0d, expected 0x%04h to cycle %0d, then the update from it, 0x%04h, to cycle %0d",
+                           w, shown - 1, offset, first_edge, pin_at(0, bad), bad, w, update - 1, held,
+                           update + WINDOW - 1));
+          else
+            fail($sformatf("bias: BIAS0 write 0x%04h at clk_mon edge %0d, %0d from the first edge %0d of loop 0's update: bias_word0 0x%04h in cycle %0d, expected 0x%04h held to cycle %0d, before the next window's update",
+                           w, shown - 1, offset, first_edge, pin_at(0, bad), bad, w, update + WINDOW - 1));
+        end else if (pin_at(0, update + WINDOW) != next) begin
+          fail($sformatf("bias: BIAS0 write 0x%04h at offset %0d from loop 0's update: the next window's update gave 0x%04h, expected 0x%04h",
+                         w, offset, pin_at(0, update + WINDOW), next));
+        end
+        if (read_byte0 + latency >= update + WINDOW - 2)
+          fail($sformatf("bench: BIAS0 read after the write 0x%04h came after the next window's update", w));
+        if (data != {16'h0, held})
+          fail($sformatf("bias: BIAS0 write 0x%04h at offset %0d from loop 0's update reads back 0x%08h, expected 0x%04h",
+                         w, offset, data, held));
+        if (offset >= -1 && offset <= 2 && !hit[offset + 1]) begin
+          hit[offset + 1] = 1'b1;
+          if (failures == failed)
+            $display("bias: R4-1 BIAS0 write 0x%04h %s of loop 0's update (write edge %0d, update edges %0d and %0d): pins and BIAS0 show 0x%04h until the next window, which gives 0x%04h",
+                     w, edge_name[offset + 1], shown - 1, first_edge, first_edge + 1, held,
+                     pin_at(0, update + WINDOW));
+        end
+      end
+
+      // Loops 1 and 2 share the update's edges with loop 0. Where this half's writes land where they are aimed,
+      // a BIAS1 and then a BIAS2 write on the first edge, with that loop on, must hold until the next window.
+      if (exact && !other_loops) begin
+        for (int k = 1; k < 3; k++) begin
+          longint    first_edge;
+          longint    shown;
+          longint    bad;
+          bit [15:0] w;
+          write_reg(A_LOOP_CONTROL, 32'h1 | (32'h1 << k));
+          while (update - 2 - latency - 4 <= mon_edges) update += WINDOW;
+          first_edge = update - 2;
+          while (mon_edges < first_edge - latency - 3) @(negedge clk_mon);
+          do @(negedge clk_ring); while (mon_index_at($realtime) < first_edge - latency - 1);
+          ring.align_now();
+          w = 16'h4000 + 16'(16'h0100 * k);
+          marked_write(A_BIAS0 + 16'(k), {16'h0, w}, byte0);
+          while (pins_seen < update + WINDOW + 2) @(negedge clk_mon);
+          shown = pin_first(k, w, byte0, update + WINDOW);
+          if (shown < 0) begin
+            fail($sformatf("bias: BIAS%0d write 0x%04h never showed on bias_word%0d", k, w, k));
+          end else if (shown - 1 != first_edge) begin
+            fail($sformatf("bias: BIAS%0d write 0x%04h landed %0d from the first edge %0d of the update, aimed at 0",
+                           k, w, shown - 1 - first_edge, first_edge));
+          end else begin
+            bad = pin_differs(k, w, shown, update + WINDOW - 1);
+            if (bad >= 0)
+              fail($sformatf("bias: BIAS%0d write 0x%04h on the first edge %0d of loop %0d's update: bias_word%0d 0x%04h in cycle %0d, expected 0x%04h held to cycle %0d",
+                             k, w, first_edge, k, k, pin_at(k, bad), bad, w, update + WINDOW - 1));
+            else
+              $display("bias: R4-1 BIAS%0d write 0x%04h on the first edge of loop %0d's update (write edge %0d): bias_word%0d shows 0x%04h until the next window, which gives 0x%04h",
+                       k, w, k, first_edge, k, w, pin_at(k, update + WINDOW));
+          end
+        end
+        other_loops = 1'b1;
+      end
+    end
+    for (int k = 0; k < 4; k++)
+      if (!hit[k]) fail($sformatf("bias: R4-1 no BIAS0 write of the sweep landed %s of loop 0's update", edge_name[k]));
+    if (!other_loops)
+      fail("bias: R4-1 no half of the sweep landed its writes exactly, so loops 1 and 2 were not tried");
+    $display("bias: R4-1 %0d BIAS0 writes swept across loop 0's update landed at%s from its first edge", trials,
+             landed);
+    write_reg(A_LOOP_CONTROL, 32'h0);
+    check_reset_flags_cleared(3'b010);
+    monitor.mode = monitor.ADC_CONSTANT;
+  endtask
+
   task automatic run_bias();
     bit [63:0] value;
     real kappa;
@@ -1899,6 +2195,7 @@ module lancelet_tb;
     if (value[39:16] != 24'(256 * (65535 - 100)) || value[15:0] != 16'(65535 - 100))
       fail($sformatf("bias: trace of loop 0 holds S 0x%06h W 0x%04h at the upper rail", value[39:16], value[15:0]));
     write_reg(A_LOOP_CONTROL, 32'h0);
+    bias_write_meets_update();
     core_run = 1'b1;
     monitor.mode = monitor.ADC_CONSTANT;
     expect_reg(A_ID, ID_VALUE);
@@ -2148,6 +2445,336 @@ module lancelet_tb;
     expect_reg(A_SCRATCH, 32'h0101_0101);
   endtask
 
+  // R4-2 and R4-3: TRACE_CONTROL writes that meet a chirp start or the end of a capture.
+  //
+  // The counter ADC gives the sample x = c mod 4096 in clk_mon cycle c, so word 0 of buffer 0 tells the cycle
+  // of a capture's first sample. A start-now write between BIAS2 marks gives the distance from the first sample
+  // back to the edge at which its capture started, and from then on the edge of the chirp start that began a
+  // capture follows from its buffer. A stop write (armed clear) that lands before the last buffer write leaves
+  // word 255 of buffer 0 as an earlier capture wrote it, and one on or after that edge finds it written, on
+  // either release, which places the last buffer write against the first sample. Triggers are timed on the core
+  // clock, which drifts against the ring and monitor clocks, so chirp starts and capture ends fall on both
+  // parities of clk_mon edge against the frames.
+
+  longint    sample_lead;
+  bit        chirp_known = 1'b0;
+  realtime   chirp_lo;
+  realtime   chirp_hi;
+  bit [31:0] last_word255;
+
+  // Bounds of the time from a trigger's core edge to the edge of its chirp start, from one more chirp
+  function automatic void note_chirp(realtime trigger_time, longint chirp_edge);
+    realtime lo;
+    realtime hi;
+    hi = mon_edge_at(chirp_edge) - trigger_time;
+    lo = hi - 2.0 * mon_half;
+    if (!chirp_known || lo >= chirp_hi || hi <= chirp_lo) begin
+      chirp_lo = lo;
+      chirp_hi = hi;
+      chirp_known = 1'b1;
+    end else begin
+      if (lo > chirp_lo) chirp_lo = lo;
+      if (hi < chirp_hi) chirp_hi = hi;
+    end
+  endfunction
+
+  // Core edge of a trigger whose chirp start should reach the monitor at clk_mon edge n, moved by shift ns
+  function automatic longint trigger_for(longint n, realtime shift);
+    return core_index_near(mon_edge_at(n) - (chirp_lo + chirp_hi) / 2.0 - mon_half + shift);
+  endfunction
+
+  function automatic string side_of(longint offset);
+    if (offset < 0) return "one cycle before";
+    if (offset == 0) return "on the edge of";
+    return "one cycle after";
+  endfunction
+
+  function automatic string written_text(bit written);
+    if (written) return "written";
+    return "not written";
+  endfunction
+
+  // Cycle of the first sample of the last capture, from word 0 of buffer 0, the one nearest to cycle near
+  task automatic capture_first_sample(input longint near, output longint cycle);
+    bit [7:0]  status;
+    bit [31:0] data;
+    trace_read(0, 0, 0, status, data);
+    if (status != ST_DONE) fail($sformatf("trace: read of buffer 0 word 0 ended %s", status_name(status)));
+    if (data[23:12] != data[11:0] + 12'd1)
+      fail($sformatf("trace: buffer 0 word 0 holds 0x%08h, not two counter samples in a row", data));
+    cycle = sample_cycle(data[11:0], near);
+  endtask
+
+  // A TRACE_CONTROL write of 0x5 with armed and start on chirp already set, done clear and no capture running,
+  // and a chirp start near its write edge. Every such chirp start begins a capture, whether the write lands
+  // before it, on its edge or after it. Returns the write edge minus the chirp start's edge, or a large value
+  // when no capture started.
+  task automatic trace_chirp_trial(input realtime shift, output longint offset, output longint write_edge,
+                                   output longint chirp_edge, output bit foreseen);
+    longint    predicted;
+    longint    trigger_edge;
+    longint    first;
+    longint    guess;
+    bit [31:0] status_word;
+    bit [31:0] control;
+    dac.wait_idle();
+    write_reg(A_TRACE_CONTROL, 32'h5);
+    sync_ring();
+    predicted = mon_index_at($realtime + 20.0 * ring_half) + write_latency;
+    trigger_edge = trigger_for(predicted, shift);
+    if (trigger_edge < core_edges + 4) begin
+      fail($sformatf("bench: trigger for clk_mon edge %0d is due at core edge %0d, now %0d", predicted, trigger_edge,
+                     core_edges));
+      trigger_edge = core_edges + 4;
+    end
+    fork
+      dac.trigger_at(trigger_edge, 0);
+      bracketed_write(A_TRACE_CONTROL, 32'h5, write_edge);
+    join
+    read_reg(A_TRACE_STATUS, status_word);
+    read_reg(A_TRACE_CONTROL, control);
+    write_reg(A_TRACE_CONTROL, 32'h0);
+    offset = 1000;
+    chirp_edge = -1;
+    foreseen = 1'b0;
+    guess = mon_index_at(core_edge_at(trigger_edge) + (chirp_lo + chirp_hi) / 2.0) + 1;
+    if (status_word != 32'h1) begin
+      fail($sformatf("trace: R4-2 TRACE_CONTROL 0x5 write at clk_mon edge %0d with armed and start on chirp set, chirp start expected near edge %0d (write %0d from it): TRACE_STATUS 0x%08h, expected 0x1, a capture running",
+                     write_edge, guess, write_edge - guess, status_word));
+    end else begin
+      capture_first_sample(write_edge - sample_lead, first);
+      chirp_edge = first + sample_lead;
+      foreseen = (chirp_edge == guess);
+      note_chirp(core_edge_at(trigger_edge), chirp_edge);
+      offset = write_edge - chirp_edge;
+    end
+    if (control != 32'h5)
+      fail($sformatf("trace: TRACE_CONTROL reads 0x%08h after a write of 0x5 met a chirp start", control));
+  endtask
+
+  // A capture begun by a chirp start, with a TRACE_CONTROL write of control whose write edge lies span cycles
+  // after the capture's first sample. Returns the span as it came, TRACE_STATUS after the capture, and whether
+  // word 255 of buffer 0 was written by this capture.
+  task automatic trace_end_trial(input bit [31:0] control, input longint aim, output longint span,
+                                 output bit [31:0] status_word, output bit filled);
+    realtime   frames_at;
+    longint    predicted;
+    longint    wanted;
+    longint    trigger_edge;
+    longint    write_edge;
+    longint    first;
+    bit [31:0] running_word;
+    bit [31:0] word255;
+    bit [31:0] expected;
+    bit [7:0]  status;
+    dac.wait_idle();
+    write_reg(A_TRACE_CONTROL, 32'h0);
+    write_reg(A_TRACE_CONTROL, 32'h5);
+    sync_ring();
+    frames_at = $realtime + 560.0 * 2.0 * ring_half;
+    predicted = mon_index_at(frames_at + 20.0 * ring_half) + write_latency;
+    wanted = predicted - aim + sample_lead;
+    trigger_edge = trigger_for(wanted, 0.0);
+    dac.trigger_at(trigger_edge, 0);
+    repeat (16) @(negedge clk_mon);
+    read_reg(A_TRACE_STATUS, running_word);
+    if (running_word != 32'h1)
+      fail($sformatf("trace: chirp start with armed and start on chirp set and done clear left TRACE_STATUS 0x%08h, expected 0x1",
+                     running_word));
+    if ($realtime >= frames_at) fail("bench: the write at the end of a capture is late");
+    do @(negedge clk_ring); while ($realtime < frames_at - 0.001);
+    ring.align_now();
+    bracketed_write(A_TRACE_CONTROL, control, write_edge);
+    while (pins_seen < write_edge + 48) @(negedge clk_mon);
+    read_reg(A_TRACE_STATUS, status_word);
+    capture_first_sample(wanted - sample_lead, first);
+    trace_read(0, 255, 0, status, word255);
+    if (status != ST_DONE) fail($sformatf("trace: read of buffer 0 word 255 ended %s", status_name(status)));
+    expected = {8'(first + 1022), 12'(first + 1021), 12'(first + 1020)};
+    if (last_word255 == expected)
+      fail($sformatf("bench: word 255 of buffer 0 held 0x%08h before this capture too", expected));
+    filled = (word255 == expected);
+    last_word255 = word255;
+    span = write_edge - first;
+  endtask
+
+  task automatic trace_writes_meet_events();
+    localparam int MAX_END = 16;
+    string     side_name [3];
+    bit        chirp_hit [3];
+    longint    offset;
+    longint    start_edge;
+    longint    first;
+    longint    lo;
+    longint    hi;
+    longint    last_write;
+    int        count;
+    bit [31:0] end_control [MAX_END];
+    longint    end_span [MAX_END];
+    bit [31:0] end_status [MAX_END];
+    bit        end_filled [MAX_END];
+    bit [7:0]  status;
+    bit [31:0] data;
+    string     landed;
+    int        foreseen_count;
+    side_name = '{"one cycle before", "on the edge of", "one cycle after"};
+    chirp_hit = '{1'b0, 1'b0, 1'b0};
+    monitor.mode = monitor.ADC_COUNTER;
+    monitor.counter_step = 1;
+    write_reg(A_LOOP_CONTROL, 32'h0);
+    write_reg(A_DITHER_AMPLITUDE0 + 2, 32'h0);
+    trace_read(0, 255, 0, status, last_word255);
+
+    // Start now at a write edge placed by BIAS2 marks, against the capture's first sample
+    write_reg(A_TRACE_CONTROL, 32'h0);
+    bracketed_write(A_TRACE_CONTROL, 32'h3, start_edge);
+    expect_reg(A_TRACE_STATUS, 32'h1);
+    write_reg(A_TRACE_CONTROL, 32'h0);
+    capture_first_sample(start_edge, first);
+    sample_lead = start_edge - first;
+    $display("trace: a start-now write at clk_mon edge %0d began its capture with the sample of cycle %0d", start_edge,
+             first);
+    if (sample_lead < 0 || sample_lead > 16)
+      fail($sformatf("trace: a start-now write at clk_mon edge %0d began with the sample of cycle %0d", start_edge,
+                     first));
+
+    // One chirp start away from any write, for the trigger's timing
+    dac.wait_idle();
+    write_reg(A_TRACE_CONTROL, 32'h5);
+    begin
+      longint trigger_edge;
+      trigger_edge = core_edges + 40;
+      dac.trigger_at(trigger_edge, 0);
+      repeat (16) @(negedge clk_mon);
+      expect_reg(A_TRACE_STATUS, 32'h1);
+      write_reg(A_TRACE_CONTROL, 32'h0);
+      capture_first_sample(mon_index_at(core_edge_at(trigger_edge)), first);
+      note_chirp(core_edge_at(trigger_edge), first + sample_lead);
+    end
+
+    // R4-2: the chirp start swept across the write edge of a TRACE_CONTROL write of 0x5
+    landed = "";
+    foreseen_count = 0;
+    for (int k = 0; k < 11; k++) begin
+      int     failed;
+      longint write_edge;
+      longint chirp_edge;
+      bit     foreseen;
+      failed = failures;
+      trace_chirp_trial(0.75 * real'(k - 5), offset, write_edge, chirp_edge, foreseen);
+      foreseen_count += int'(foreseen);
+      landed = (offset == 1000) ? {landed, " none"} : $sformatf("%s %0d", landed, offset);
+      if (offset >= -1 && offset <= 1 && !chirp_hit[offset + 1]) begin
+        chirp_hit[offset + 1] = 1'b1;
+        if (failures == failed)
+          $display("trace: R4-2 TRACE_CONTROL 0x5 write %s the chirp start (write edge %0d, chirp start edge %0d): TRACE_STATUS 0x1, a capture runs, TRACE_CONTROL 0x5",
+                   side_name[offset + 1], write_edge, chirp_edge);
+      end
+    end
+    $display("trace: R4-2 11 writes of 0x5 landed at%s from the chirp start, which %0d captures showed on the edge foreseen from the trigger's time",
+             landed, foreseen_count);
+    for (int k = 0; k < 3; k++)
+      if (!chirp_hit[k])
+        fail($sformatf("trace: R4-2 no TRACE_CONTROL write of the sweep landed %s the chirp start with a capture to show it",
+                       side_name[k]));
+
+    // R4-3: stop writes place the last buffer write against the first sample
+    count = 0;
+    lo = 1016;
+    hi = 1056;
+    while (lo < hi && count < 8) begin
+      trace_end_trial(32'h0, (lo + hi) / 2, end_span[count], end_status[count], end_filled[count]);
+      end_control[count] = 32'h0;
+      if (end_filled[count] && end_span[count] < hi) hi = end_span[count];
+      if (!end_filled[count] && end_span[count] + 1 > lo) lo = end_span[count] + 1;
+      count++;
+    end
+
+    // Then writes one cycle before, on and one cycle after the last buffer write, until each has been met
+    begin
+      bit [31:0] want_control [6];
+      int        want_offset [6];
+      want_control = '{32'h0, 32'h0, 32'h5, 32'h5, 32'h5, 32'h1};
+      want_offset = '{-1, 0, -1, 0, 1, 0};
+      for (int pass = 0; pass < 3; pass++) begin
+        for (int j = 0; j < 6; j++) begin
+          bit met;
+          met = 1'b0;
+          for (int k = 0; k < count; k++)
+            if (end_control[k] == want_control[j] && end_span[k] - lo == want_offset[j]) met = 1'b1;
+          if (!met && count < MAX_END) begin
+            trace_end_trial(want_control[j], lo + want_offset[j], end_span[count], end_status[count],
+                            end_filled[count]);
+            end_control[count] = want_control[j];
+            if (want_control[j] == 32'h0) begin
+              if (end_filled[count] && end_span[count] < hi) hi = end_span[count];
+              if (!end_filled[count] && end_span[count] + 1 > lo) lo = end_span[count] + 1;
+            end
+            count++;
+          end
+        end
+      end
+    end
+
+    // The last buffer write from every stop write, then every write against it
+    lo = 0;
+    hi = 1 << 20;
+    for (int k = 0; k < count; k++) begin
+      if (end_control[k] != 32'h0) continue;
+      if (end_filled[k] && end_span[k] < hi) hi = end_span[k];
+      if (!end_filled[k] && end_span[k] + 1 > lo) lo = end_span[k] + 1;
+    end
+    if (lo != hi) begin
+      fail($sformatf("trace: R4-3 stop writes place the last buffer write between %0d and %0d cycles after the first sample",
+                     lo, hi));
+    end else begin
+      bit hit [6];
+      landed = "";
+      hit = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
+      for (int k = 0; k < count; k++) begin
+        longint    off;
+        bit        stop;
+        bit [31:0] expected;
+        bit        filled;
+        int        which;
+        off = end_span[k] - lo;
+        stop = (end_control[k][0] == 1'b0);
+        landed = $sformatf("%s 0x%0h@%0d", landed, end_control[k], off);
+        // A stop write before the end cancels the capture and clears done, one on the end leaves the capture
+        // complete and done set, one after it clears done. A write that keeps armed set lets the capture end:
+        // done is set by the end and cleared by a write after it.
+        expected = stop ? ((off == 0) ? 32'h2 : 32'h0) : ((off <= 0) ? 32'h2 : 32'h0);
+        filled = stop ? (off >= 0) : 1'b1;
+        if (end_status[k] != expected)
+          fail($sformatf("trace: R4-3 TRACE_CONTROL 0x%0h write %0d from (%s) the last buffer write left TRACE_STATUS 0x%08h, expected 0x%0h",
+                         end_control[k], off, side_of(off), end_status[k], expected));
+        if (end_filled[k] != filled)
+          fail($sformatf("trace: R4-3 TRACE_CONTROL 0x%0h write %0d from the last buffer write found word 255 of buffer 0 %s",
+                         end_control[k], off, written_text(end_filled[k])));
+        which = -1;
+        if (stop && off >= -1 && off <= 0) which = int'(off) + 1;
+        if (!stop && off >= -1 && off <= 1) which = (end_control[k] == 32'h1) ? 5 : int'(off) + 3;
+        if (end_control[k] == 32'h1 && off != 0) which = -1;
+        if (which >= 0 && !hit[which]) begin
+          hit[which] = 1'b1;
+          if (end_status[k] == expected && end_filled[k] == filled)
+            $display("trace: R4-3 TRACE_CONTROL 0x%0h write %s the last buffer write: TRACE_STATUS 0x%0h, word 255 %s",
+                     end_control[k], side_of(off), end_status[k], written_text(end_filled[k]));
+        end
+      end
+      $display("trace: R4-3 %0d writes (control@offset) landed at%s from the last buffer write, %0d cycles after the first sample",
+               count, landed, lo);
+      begin
+        string need [6];
+        need = '{"a stop write one cycle before", "a stop write on the edge of", "a 0x5 write one cycle before",
+                 "a 0x5 write on the edge of", "a 0x5 write one cycle after", "a 0x1 write on the edge of"};
+        for (int j = 0; j < 6; j++)
+          if (!hit[j]) fail($sformatf("trace: R4-3 no trial put %s the last buffer write", need[j]));
+      end
+    end
+    write_reg(A_TRACE_CONTROL, 32'h0);
+  endtask
+
   task automatic run_trace();
     bit [7:0] status;
     bit [31:0] data;
@@ -2254,6 +2881,8 @@ module lancelet_tb;
     expect_reg(A_TRACE_STATUS, 32'h0, 32'h1);
     write_reg(A_LOOP_CONTROL, 32'h0);
     expect_reg(A_CHIRP_COUNT, 2);
+    trace_writes_meet_events();
+    expect_reg(A_CHIRP_COUNT, 32'(dac.chirps));
   endtask
 
   task automatic run_scan();
diff --git a/tb/lancelet_tb_pkg.sv b/tb/lancelet_tb_pkg.sv
index bd4e541..d2ef25e 100644
--- a/tb/lancelet_tb_pkg.sv
+++ b/tb/lancelet_tb_pkg.sv
@@ -67,7 +67,7 @@ package lancelet_tb_pkg;
   // Reset values
   localparam bit [31:0] DITHER_PERIOD_RESET = 32'h0000_8654;
   localparam bit [31:0] LOOP_GAIN_RESET = 32'h0000_1F1F;
-  localparam bit [31:0] ID_VALUE = {8'h00, 8'(LANES), 8'h01, 8'h4C};
+  localparam bit [31:0] ID_VALUE = {8'h00, 8'(LANES), 8'h02, 8'h4C};  // version 0x02; release 1.0 read 0x01
 
   typedef struct packed {
     logic [39:0] f0;
