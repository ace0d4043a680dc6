// Pulse crossing by toggle: each source pulse flips a level that the destination synchronizes and edge-detects.
// A source reset clears the toggle, which looks like an event on the far side, so the
// clear also raises a quiet level for MASK_CYCLES source cycles and the destination
// drops any event it sees while that level is high.
module lancelet_toggle_sync #(
  parameter int DST_STAGES  = 2,
  parameter int MASK_CYCLES = 16
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // source side
  logic                   toggle_q;
  logic                   clear_event;
  logic [MASK_CYCLES-2:0] quiet_window_q;
  logic                   quiet_q;

  assign clear_event = src_rst & toggle_q;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= toggle_q ^ src_pulse;
    end
  end

  // The quiet window is a shift register rather than a counter, so it leaves an
  // unknown start state by itself and a long reset does not stretch it.
  always_ff @(posedge src_clk) begin
    quiet_window_q <= {quiet_window_q[MASK_CYCLES-3:0], clear_event};
    quiet_q        <= clear_event | (|quiet_window_q);
  end

  // destination side
  logic toggle_sync;
  logic quiet_sync;
  logic toggle_seen_q;
  logic toggle_prev_q;

  lancelet_sync #(.STAGES(DST_STAGES)) u_toggle_sync (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (toggle_q),
    .q   (toggle_sync)
  );

  lancelet_sync #(.STAGES(DST_STAGES)) u_quiet_sync (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (quiet_q),
    .q   (quiet_sync)
  );

  // One extra register on the toggle path lets the quiet level arrive first.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      toggle_seen_q <= toggle_sync;
      toggle_prev_q <= toggle_sync;
      dst_pulse     <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      toggle_prev_q <= toggle_seen_q;
      dst_pulse     <= (toggle_seen_q ^ toggle_prev_q) & ~quiet_sync;
    end
  end

endmodule
