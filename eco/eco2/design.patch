diff --git a/rtl/lancelet_link.sv b/rtl/lancelet_link.sv
index e731b1e..6f9d487 100644
--- a/rtl/lancelet_link.sv
+++ b/rtl/lancelet_link.sv
@@ -1,8 +1,10 @@
 // Ring-to-far-domain link: request FIFO, response FIFO and the link-reset handshake.
-// A half whose domain enters reset freezes its pointers and raises its request. The other
-// half stops, holds its own pointers clear and acknowledges, and only then does the
-// requesting half clear and drop its request. The handshake is four-phase, and after a reset
-// a half waits to read the acknowledge low before it takes a high one as its answer.
+// A half whose domain is reset raises its request. The other half stops, clears its FIFO ends and
+// echoes the request as its acknowledge, and the requesting half then clears and drops the request.
+// A half raises its request only after the acknowledge of its last one has fallen, and a reset
+// drops no level, so the handshake needs no reset pulse width and no clock ratio. Only resets of
+// both domains that overlap for the joint window set the request at once, which is what gives every
+// level a value at power-up.
 module lancelet_link #(
   parameter int REQ_DEPTH         = 8,
   parameter int RSP_DEPTH         = 4,
@@ -54,11 +56,14 @@ module lancelet_link #(
   // response in any cycle, so its read pointer has no interval to check.
   localparam int RING_PUSH_INTERVAL = 9;
 
+  // cycles for which a half must see both resets before it raises its request at once
+  localparam int JOINT_CYCLES = 4;
+
   typedef enum logic [1:0] {
-    REQUEST = 2'd0,
-    RELEASE = 2'd1,
-    ARM     = 2'd2,
-    READY   = 2'd3
+    IDLE    = 2'd0,
+    OWED    = 2'd1,
+    REQUEST = 2'd2,
+    DRAIN   = 2'd3
   } link_state_t;
 
   // handshake levels
@@ -74,9 +79,10 @@ module lancelet_link #(
   logic ring_request_seen;
   logic ring_restart_seen;
   logic ring_ack_seen;
+  logic ring_in_reset_seen;
 
-  // The level synchronizers have no reset. They flush from their sources, which are reset, within
-  // three cycles, whereas a reset stage would show an acknowledge low that is still high on the wire.
+  // The synchronizers and the acknowledges have no reset. The acknowledges echo the requests, and a
+  // reset must not drop one that the other half has not yet seen fall.
   lancelet_sync #(.STAGES(RING_STAGES), .WIDTH(4)) u_ring_side_sync (
     .clk (ring_clk),
     .rst (1'b0),
@@ -84,92 +90,96 @@ module lancelet_link #(
     .q   ({ring_far_in_reset, far_request_seen, far_restart_seen, far_ack_seen})
   );
 
-  lancelet_sync #(.STAGES(FAR_STAGES), .WIDTH(3)) u_far_side_sync (
+  lancelet_sync #(.STAGES(FAR_STAGES), .WIDTH(4)) u_far_side_sync (
     .clk (far_clk),
     .rst (1'b0),
-    .d   ({ring_request_q, ring_restart_q, ring_ack_q}),
-    .q   ({ring_request_seen, ring_restart_seen, ring_ack_seen})
+    .d   ({ring_rst, ring_request_q, ring_restart_q, ring_ack_q}),
+    .q   ({ring_in_reset_seen, ring_request_seen, ring_restart_seen, ring_ack_seen})
   );
 
   // ring half
-  link_state_t ring_state_q;
-  link_state_t ring_state_d;
-  logic        ring_ready;
-  logic        ring_clear;
-  logic        ring_hold;
-
-  // A reset holds the half in ARM with request and restart high. Restart tells the far half to
-  // withhold its acknowledge, so ARM can read it low before trusting a high one. A high acknowledge
-  // left over from the handshake before the reset is never taken as the answer.
+  link_state_t             ring_state_q;
+  link_state_t             ring_state_d;
+  logic [JOINT_CYCLES-1:0] ring_joint_q;
+  logic                    ring_joint;
+  logic                    ring_ready;
+  logic                    ring_clear;
+  logic                    ring_hold;
+
+  // A reset keeps a request that is up and otherwise owes one, which rises once the acknowledge
+  // of the last one has fallen. The request falls once it is acknowledged outside reset.
+  assign ring_joint = ring_rst & ring_far_in_reset & (&ring_joint_q);
+
   always_comb begin
     ring_state_d = ring_state_q;
-    case (ring_state_q)
-      ARM:     if (!far_ack_seen) ring_state_d = REQUEST;
-      REQUEST: if (far_ack_seen) ring_state_d = RELEASE;
-      RELEASE: if (!far_ack_seen) ring_state_d = READY;
-      default: ;
-    endcase
+    if (ring_joint) begin
+      ring_state_d = REQUEST;
+    end else if (ring_rst) begin
+      if (ring_state_q != REQUEST) ring_state_d = far_ack_seen ? OWED : REQUEST;
+    end else begin
+      case (ring_state_q)
+        OWED:    if (!far_ack_seen) ring_state_d = REQUEST;
+        REQUEST: if (far_ack_seen) ring_state_d = DRAIN;
+        DRAIN:   if (!far_ack_seen) ring_state_d = IDLE;
+        default: ;
+      endcase
+    end
   end
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
-      ring_state_q   <= ARM;
-      ring_request_q <= 1'b1;
-      ring_restart_q <= 1'b1;
-      ring_ack_q     <= 1'b0;
-    end else begin
-      ring_state_q   <= ring_state_d;
-      ring_request_q <= (ring_state_d == ARM) | (ring_state_d == REQUEST);
-      ring_restart_q <= (ring_state_d == ARM);
-      ring_ack_q     <= far_request_seen & ~far_restart_seen;
-    end
+    ring_joint_q   <= {ring_joint_q[JOINT_CYCLES-2:0], ring_rst & ring_far_in_reset};
+    ring_state_q   <= ring_state_d;
+    ring_request_q <= (ring_state_d == REQUEST);
+    ring_restart_q <= ring_rst | (ring_state_d != IDLE);
+    ring_ack_q     <= far_request_seen;
   end
 
-  assign ring_clear          = ((ring_state_q == REQUEST) & far_ack_seen) | far_request_seen;
-  assign ring_ready          = (ring_state_q == READY) & ~ring_rst & ~far_request_seen & ~far_restart_seen
-                             & ~ring_ack_q;
+  assign ring_clear          = ((ring_state_q == REQUEST) & far_ack_seen & ~ring_rst) | far_request_seen;
+  assign ring_ready          = (ring_state_q == IDLE) & ~ring_rst & ~far_ack_seen & ~far_request_seen
+                             & ~far_restart_seen;
   assign ring_hold           = ~ring_ready;
   assign ring_link_ready     = ring_ready & ~ring_far_in_reset;
-  // A far request that waited out a ring reset is acknowledged at the first edge after it, and
-  // ring_restart_q masks that edge, so the far domain is not flagged for a reset that the ring
-  // reset already covered.
-  assign ring_link_was_reset = far_request_seen & ~ring_ack_q & ~ring_restart_q;
+  assign ring_link_was_reset = far_request_seen & ~ring_ack_q;
 
   // far half
-  link_state_t far_state_q;
-  link_state_t far_state_d;
-  logic        far_ready;
-  logic        far_clear;
-  logic        far_hold;
-  logic        rsp_full;
+  link_state_t             far_state_q;
+  link_state_t             far_state_d;
+  logic [JOINT_CYCLES-1:0] far_joint_q;
+  logic                    far_joint;
+  logic                    far_ready;
+  logic                    far_clear;
+  logic                    far_hold;
+  logic                    rsp_full;
+
+  assign far_joint = far_rst & ring_in_reset_seen & (&far_joint_q);
 
   always_comb begin
     far_state_d = far_state_q;
-    case (far_state_q)
-      ARM:     if (!ring_ack_seen) far_state_d = REQUEST;
-      REQUEST: if (ring_ack_seen) far_state_d = RELEASE;
-      RELEASE: if (!ring_ack_seen) far_state_d = READY;
-      default: ;
-    endcase
+    if (far_joint) begin
+      far_state_d = REQUEST;
+    end else if (far_rst) begin
+      if (far_state_q != REQUEST) far_state_d = ring_ack_seen ? OWED : REQUEST;
+    end else begin
+      case (far_state_q)
+        OWED:    if (!ring_ack_seen) far_state_d = REQUEST;
+        REQUEST: if (ring_ack_seen) far_state_d = DRAIN;
+        DRAIN:   if (!ring_ack_seen) far_state_d = IDLE;
+        default: ;
+      endcase
+    end
   end
 
   always_ff @(posedge far_clk) begin
-    if (far_rst) begin
-      far_state_q   <= ARM;
-      far_request_q <= 1'b1;
-      far_restart_q <= 1'b1;
-      far_ack_q     <= 1'b0;
-    end else begin
-      far_state_q   <= far_state_d;
-      far_request_q <= (far_state_d == ARM) | (far_state_d == REQUEST);
-      far_restart_q <= (far_state_d == ARM);
-      far_ack_q     <= ring_request_seen & ~ring_restart_seen;
-    end
+    far_joint_q   <= {far_joint_q[JOINT_CYCLES-2:0], far_rst & ring_in_reset_seen};
+    far_state_q   <= far_state_d;
+    far_request_q <= (far_state_d == REQUEST);
+    far_restart_q <= far_rst | (far_state_d != IDLE);
+    far_ack_q     <= ring_request_seen;
   end
 
-  assign far_clear      = ((far_state_q == REQUEST) & ring_ack_seen) | ring_request_seen;
-  assign far_ready      = (far_state_q == READY) & ~far_rst & ~ring_request_seen & ~ring_restart_seen
-                        & ~far_ack_q;
+  assign far_clear      = ((far_state_q == REQUEST) & ring_ack_seen & ~far_rst) | ring_request_seen;
+  assign far_ready      = (far_state_q == IDLE) & ~far_rst & ~ring_ack_seen & ~ring_request_seen
+                        & ~ring_restart_seen;
   assign far_hold       = ~far_ready;
   assign far_link_ready = far_ready;
 
diff --git a/rtl/lancelet_ring.sv b/rtl/lancelet_ring.sv
index 6ee3249..e407033 100644
--- a/rtl/lancelet_ring.sv
+++ b/rtl/lancelet_ring.sv
@@ -73,7 +73,7 @@ module lancelet_ring #(
   localparam int LINKS = 2;
 
   localparam logic [16:0] TABLE_READ_END = 17'(16'h4000 + 1024 * LANES);
-  localparam logic [31:0] ID_VALUE       = {8'h00, 8'(LANES), 8'h02, 8'h4C};
+  localparam logic [31:0] ID_VALUE       = {8'h00, 8'(LANES), 8'h03, 8'h4C};
 
   typedef enum logic [2:0] {
     ACT_ERROR      = 3'd0,
diff --git a/tb/lancelet_tb.sv b/tb/lancelet_tb.sv
index 159de4f..3c6e376 100644
--- a/tb/lancelet_tb.sv
+++ b/tb/lancelet_tb.sv
@@ -488,11 +488,12 @@ module lancelet_tb;
     write_reg(base + P_SEGMENTS, {29'h0, profile.segments});
   endtask
 
-  // Next frame's byte 0 is captured at the first ring edge 16 ring periods after a reset pin rose
-  task automatic ring_after_rise(input realtime rise);
+  // Next frame's byte 0 is captured at the first ring edge that many ring periods (16 unless told) after a reset
+  // pin rose
+  task automatic ring_after_rise(input realtime rise, input int cycles = 16);
     realtime target;
     bit first;
-    target = rise + 16.0 * 2.0 * ring_half;
+    target = rise + real'(cycles) * 2.0 * ring_half;
     first = 1'b1;
     forever begin
       @(negedge clk_ring);
@@ -543,7 +544,9 @@ module lancelet_tb;
     scan_en = 1'b0;
     scan_in = 16'h0;
     monitor_registers_reset();
-    repeat (8) @(negedge clk_ring);
+
+    // Resets held together for the 24 ring cycles that the interface asks of them
+    repeat (24) @(negedge clk_ring);
     dac.check_on = 1'b1;
     monitor.check_on = 1'b1;
     ring.check_on = 1'b1;
@@ -1186,6 +1189,223 @@ module lancelet_tb;
                      mon_after));
   endtask
 
+  // Two short far resets at the spacing of finding R5-6
+  //
+  // The ring and one far domain leave a joint reset, and the far pin then goes low for three of its clock's
+  // edges two cycles later and for one edge seven cycles after that. One frame, a write or a split read, has
+  // its byte 0 at ring edge R + frame_at. A frame refused with busy must leave nothing. One that is taken is
+  // pushed at byte 7, so it is dropped by the link reset if byte 7 came before the last rise and must take
+  // effect if it came after. The access at the first ring cycle that the interface accepts must be taken.
+
+  int replay_trials = 0;
+  int replay_refused = 0;
+  int replay_first_cycle [2] = '{0, 0};
+
+  task automatic replay_trace(input int link, input int lag, input int frame_at, input string phase,
+                              output int last_edge);
+    bit [15:0] early_address;
+    bit [31:0] early_value;
+    bit [15:0] late_address;
+    bit [31:0] late_value;
+    bit [31:0] data;
+    bit [7:0]  early_status;
+    bit [7:0]  status;
+    bit [7:0]  first;
+    bit        early_write;
+    bit        released;
+    longint    ring_release;
+    longint    first_end;
+    longint    last_end;
+    realtime   rise;
+    realtime   byte7;
+    int        accepted;
+    string     where;
+    replay_trials++;
+    early_write = (frame_at % 2 == 1);
+    early_address = (link == CORE_LINK) ? A_GAIN_Q : A_REFERENCE_DELAY;
+    early_value = 32'h0000_0030 + 32'(replay_trials);
+    late_address = (link == CORE_LINK) ? A_OFFSET_Q : A_DITHER_AMPLITUDE0 + 16'd1;
+    late_value = (link == CORE_LINK) ? 32'h0000_0700 + 32'(replay_trials) : 32'h0000_0200 + 32'(replay_trials);
+    accepted = 16;
+    released = 1'b0;
+
+    // Joint reset, held for the 24 ring cycles that the interface asks of resets held together
+    sync_ring();
+    if (link == MONITOR_LINK) monitor.dither_check = 1'b0;
+    rst_ring_n = 1'b0;
+    if (link == CORE_LINK) rst_core_n = 1'b0;
+    else rst_mon_n = 1'b0;
+    repeat (24) @(negedge clk_ring);
+
+    fork
+      begin
+        if (link == CORE_LINK) begin
+          @(negedge clk_core);
+          rst_ring_n = 1'b1;
+          ring_release = ring.cycle + 1;
+          released = 1'b1;
+          repeat (lag) @(negedge clk_core);
+          rst_core_n = 1'b1;
+          repeat (2) @(negedge clk_core);
+          rst_core_n = 1'b0;
+          repeat (3) @(negedge clk_core);
+          rst_core_n = 1'b1;
+          first_end = ring.cycle + 1;
+          repeat (7) @(negedge clk_core);
+          rst_core_n = 1'b0;
+          @(negedge clk_core);
+          rst_core_n = 1'b1;
+          core_rise = $realtime;
+        end else begin
+          @(negedge clk_mon);
+          rst_ring_n = 1'b1;
+          ring_release = ring.cycle + 1;
+          released = 1'b1;
+          repeat (lag) @(negedge clk_mon);
+          rst_mon_n = 1'b1;
+          repeat (2) @(negedge clk_mon);
+          rst_mon_n = 1'b0;
+          repeat (3) @(negedge clk_mon);
+          rst_mon_n = 1'b1;
+          first_end = ring.cycle + 1;
+          repeat (7) @(negedge clk_mon);
+          rst_mon_n = 1'b0;
+          @(negedge clk_mon);
+          rst_mon_n = 1'b1;
+          mon_rise = $realtime;
+          monitor_registers_reset();
+        end
+        rise = $realtime;
+        last_end = ring.cycle + 1;
+      end
+      begin
+        wait (released);
+        while (ring.cycle < ring_release + frame_at - 1) @(negedge clk_ring);
+        ring.align_now();
+        if (ring.cycle != ring_release + frame_at - 1)
+          fail($sformatf("bench: %s replay cannot place byte 0 at R + %0d", phase, frame_at));
+        ring.access(early_write ? CMD_WRITE : CMD_READ, 4'(RING_ID), early_address, early_write ? early_value : 32'h0,
+                    early_status, data);
+        byte7 = ring.byte0_time + 15.0 * ring_half;
+      end
+    join
+    last_edge = int'(last_end - ring_release);
+    if (frame_at == first_end - ring_release) replay_first_cycle[0]++;
+    if (frame_at == last_edge) replay_first_cycle[1]++;
+    where = $sformatf("%s reset replay%s, lag %0d, %s at R + %0d (pulses ended before R + %0d and R + %0d)",
+                      (link == CORE_LINK) ? "core" : "monitor", phase, lag, early_write ? "write" : "read", frame_at,
+                      first_end - ring_release, last_edge);
+
+    // A queued write counts only if it was pushed after the last rise
+    if (early_status == ST_BUSY) begin
+      replay_refused++;
+    end else if (early_status == (early_write ? ST_OK : ST_PENDING)) begin
+      if (early_write && byte7 > rise) note_write(early_address, early_value);
+    end else begin
+      fail($sformatf("%s: answered %s, expected busy or %s", where, status_name(early_status),
+                     early_write ? "ok" : "pending"));
+    end
+
+    // The first accepted cycle. A posted write leaves an outstanding read as it is.
+    ring_after_rise(rise, accepted);
+    if (early_write) begin
+      split_access(CMD_READ, late_address, 32'h0, 16, first, status, data);
+      if (first != ST_PENDING || status != ST_DONE || data != model_value(late_address))
+        fail($sformatf("%s: read at ring cycle %0d after the last rise gave %s then %s 0x%08h, expected pending then done 0x%08h",
+                       where, accepted, status_name(first), status_name(status), data, model_value(late_address)));
+    end else begin
+      frame(CMD_WRITE, 4'(RING_ID), late_address, late_value, status, data);
+      if (status != ST_OK)
+        fail($sformatf("%s: write at ring cycle %0d after the last rise answered %s, expected ok", where, accepted,
+                       status_name(status)));
+      else
+        note_write(late_address, late_value);
+      if (early_status == ST_PENDING) begin
+        split_access(CMD_READ, early_address, 32'h0, 16, first, status, data);
+        if (byte7 > rise && (first != ST_DONE || data != model_value(early_address)))
+          fail($sformatf("%s: the read, repeated, gave %s 0x%08h, expected done 0x%08h", where, status_name(first),
+                         data, model_value(early_address)));
+      end
+    end
+
+    // What each frame left
+    read_reg(early_address, data);
+    if (data != model_value(early_address))
+      fail($sformatf("%s: answered %s with byte 7 %0.1f ns %s the last rise, and register 0x%04h then reads 0x%08h, expected 0x%08h",
+                     where, status_name(early_status), (byte7 > rise) ? byte7 - rise : rise - byte7,
+                     (byte7 > rise) ? "after" : "before", early_address, data, model_value(early_address)));
+    expect_reg(late_address, model_value(late_address));
+    check_reset_flags_cleared((link == CORE_LINK) ? 3'b101 : 3'b110);
+  endtask
+
+  // Two ring resets, of three edges and of one edge, gap ring cycles apart. Both links must take an access
+  // whose byte 0 is captured at R + 16 after the second.
+  task automatic ring_reset_bounce(input int gap);
+    realtime rise;
+    sync_ring();
+    rst_ring_n = 1'b0;
+    repeat (3) @(negedge clk_ring);
+    rst_ring_n = 1'b1;
+    repeat (gap) @(negedge clk_ring);
+    rst_ring_n = 1'b0;
+    @(negedge clk_ring);
+    rst_ring_n = 1'b1;
+    rise = $realtime;
+    ring_after_rise(rise, 16);
+    write_reg(A_GAIN_I, 32'h0000_5100 + 32'(gap));
+    write_reg(A_REFERENCE_DELAY, 32'h0000_0040 + 32'(gap));
+    expect_reg(A_GAIN_I, model_value(A_GAIN_I));
+    expect_reg(A_REFERENCE_DELAY, model_value(A_REFERENCE_DELAY));
+    check_reset_flags_cleared(3'b100);
+  endtask
+
+  // Every frame position from R + 3, the first that the ring acts on, to the first ring edge after the last
+  // rise. The far pin is released up to six of its cycles (24 core cycles) after the ring's, because the
+  // ring's reset synchronizer is two ring edges deep and the two halves leave reset together only at one
+  // of those lags.
+  task automatic replay_sweep(input int link, input string run);
+    int last_edge;
+    int trials;
+    int refused;
+    int first_cycle [2];
+    trials = replay_trials;
+    refused = replay_refused;
+    first_cycle = replay_first_cycle;
+    for (int lag = 0; lag <= ((link == CORE_LINK) ? 24 : 6); lag++)
+      for (int frame_at = 3; frame_at < 40; frame_at++) begin
+        replay_trace(link, lag, frame_at, phase_tag, last_edge);
+        if (frame_at >= last_edge) break;
+      end
+    $display("%s: R5-6 resets replayed%s, %0d trials (%0d with byte 0 in the first ring cycle after the first pulse, %0d after the second), %0d frames refused",
+             run, phase_tag, replay_trials - trials, replay_first_cycle[0] - first_cycle[0],
+             replay_first_cycle[1] - first_cycle[1], replay_refused - refused);
+  endtask
+
+  // Moves clk_mon so that its rising edges fall on clk_ring's rising and falling edges
+  task automatic monitor_on_ring_edges(input string run);
+    real mon_before;
+    real ring_before;
+    real core_before;
+    real mon_after;
+    real ring_after;
+    real core_after;
+    real lag;
+    clock_offsets(mon_before, ring_before, core_before);
+    lag = clock_offset(ring_before - mon_before, 2.0 * mon_half);
+    if (lag > 0.0005 && lag < 2.0 * mon_half - 0.0005) begin
+      mon_stretch = lag;
+      while (mon_stretch != 0.0) @(negedge clk_ring);
+      repeat (2) @(negedge clk_ring);
+    end
+    clock_offsets(mon_after, ring_after, core_after);
+    if (offset_distance(mon_after, ring_after, 2.0 * mon_half) > 0.0005)
+      fail($sformatf("bench: %s clk_mon rises at offset %0.3f ns and clk_ring at %0.3f ns, expected the same edges",
+                     run, mon_after, ring_after));
+    $display("%s: clk_mon moved by %0.3f ns onto clk_ring's edges, offsets %0.3f ns and %0.3f ns", run, lag, mon_after,
+             ring_after);
+    phase_tag = " (clk_mon on clk_ring edges)";
+  endtask
+
   // Profiles
 
   // The last segment is stretched to fill the last cycle, so that every cycle of a chirp carries LANES samples
@@ -1474,6 +1694,13 @@ module lancelet_tb;
       foreach (pulses[k]) domain_reset_twice(CORE_LINK, k, pulses[k][0], pulses[k][1], pulses[k][2]);
     end
     report_traffic("reset_core");
+
+    // The resets of finding R5-6 on rst_core_n, at three phases of clk_mon and clk_ring
+    replay_sweep(CORE_LINK, "reset_core");
+    shift_clocks("reset_core", 1.6, 2.99);
+    replay_sweep(CORE_LINK, "reset_core");
+    monitor_on_ring_edges("reset_core");
+    replay_sweep(CORE_LINK, "reset_core");
   endtask
 
   task automatic run_reset_mon();
@@ -1618,6 +1845,13 @@ module lancelet_tb;
       foreach (pulses[k]) domain_reset_twice(MONITOR_LINK, k, pulses[k][0], pulses[k][1], pulses[k][2]);
     end
     report_traffic("reset_mon");
+
+    // The resets of finding R5-6 at three phases of clk_mon against clk_ring
+    replay_sweep(MONITOR_LINK, "reset_mon");
+    shift_clocks("reset_mon", 1.6, 2.99);
+    replay_sweep(MONITOR_LINK, "reset_mon");
+    monitor_on_ring_edges("reset_mon");
+    replay_sweep(MONITOR_LINK, "reset_mon");
   endtask
 
   task automatic run_reset_ring();
@@ -1664,13 +1898,13 @@ module lancelet_tb;
     expect_reg(A_LINK_STATUS, 32'h3);
     check_reset_flags_cleared(3'b100);
 
-    // First frame with byte 0 at R + 3 is acted on, and the ID after a ring reset carries version 0x02
+    // First frame with byte 0 at R + 3 is acted on, and the ID after a ring reset carries version 0x03
     ring_reset_pulse(4);
     write_reg(A_SCRATCH, 32'h2222_0000);
     expect_reg(A_SCRATCH, 32'h2222_0000);
     read_reg(A_ID, data);
     if (data != ID_VALUE)
-      fail($sformatf("reset_ring: ID reads 0x%08h after a ring reset, expected 0x%08h (version 0x02)", data, ID_VALUE));
+      fail($sformatf("reset_ring: ID reads 0x%08h after a ring reset, expected 0x%08h (version 0x%02h)", data, ID_VALUE, ID_VALUE[15:8]));
     else
       $display("reset_ring: ID reads 0x%08h after a ring reset, version 0x%02h", data, data[15:8]);
 
@@ -1816,6 +2050,9 @@ module lancelet_tb;
       wait_links();
       check_reset_flags_cleared(3'b100);
     end
+
+    // A ring reset of one edge a few ring cycles after another, so that it can land while the ring half drains
+    for (int gap = 1; gap <= 12; gap++) ring_reset_bounce(gap);
   endtask
 
   // Core answers queued behind a stopped clk_core
diff --git a/tb/lancelet_tb_pkg.sv b/tb/lancelet_tb_pkg.sv
index d80ca13..986bddd 100644
--- a/tb/lancelet_tb_pkg.sv
+++ b/tb/lancelet_tb_pkg.sv
@@ -69,7 +69,7 @@ package lancelet_tb_pkg;
   // Reset values
   localparam bit [31:0] DITHER_PERIOD_RESET = 32'h0000_8654;
   localparam bit [31:0] LOOP_GAIN_RESET = 32'h0000_1F1F;
-  localparam bit [31:0] ID_VALUE = {8'h00, 8'(LANES), 8'h02, 8'h4C};  // version 0x02; release 1.0 read 0x01
+  localparam bit [31:0] ID_VALUE = {8'h00, 8'(LANES), 8'h03, 8'h4C};  // version 0x03; releases 1.0 and 1.1 read 0x01 and 0x02
 
   typedef struct packed {
     logic [39:0] f0;
