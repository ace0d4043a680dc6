// The monitor link between the ring's rules and the monitor registers, checked for request order across
// link resets: the monitor end takes only requests that the ring pushed, each at most once and in the
// order pushed. Every accepted push carries its own number (1, 2, 3, ...) as its data, so a word that was
// never pushed reads as 0 and a word taken twice or out of turn reads as no larger than the last one.
// The link, the ring's rules, clocks and power-up reset are those of the survivor 18 model
// (lancelet_link_mon_check, here without its own check). MAX_FAR_RESETS bounds the monitor resets after
// power-up, MIN_FAR_RESET the monitor edges that each of them lasts, and RING_RESETS allows ring resets after
// power-up or not. STRICT keeps exactly two monitor edges in every ring period.
module lancelet_link_order_check #(
  parameter int FAR_EDGES      = 3,
  parameter int MAX_FAR_RESETS = 2,
  parameter int MIN_FAR_RESET  = 1,
  parameter bit RING_RESETS    = 1'b1,
  parameter bit STRICT         = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_req_push,
  input  logic [2:0]  ring_req_kind,
  input  logic [15:0] ring_req_addr,
  input  logic        ring_req_tag,
  input  logic        ring_rsp_pop,
  input  logic        far_clk,
  input  logic        far_rst,
  input  logic        scan_en,
  input  logic [15:0] bias0,
  input  logic [15:0] bias1,
  input  logic [15:0] bias2,
  input  logic        trace_read_valid,
  input  logic        trace_read_busy,
  input  logic [31:0] trace_read_data,
  input  logic        trace_running,
  input  logic        trace_done
);

  logic [31:0] ring_req_data;

  // the monitor link, the ring's rules, the power-up reset and the clocks of the survivor 18 model
  lancelet_link_mon_check #(.FAR_EDGES(FAR_EDGES), .STRICT(STRICT), .FIRST_STAGE(0)) u_env (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_req_push    (ring_req_push),
    .ring_req_kind    (ring_req_kind),
    .ring_req_addr    (ring_req_addr),
    .ring_req_data    (ring_req_data),
    .ring_req_tag     (ring_req_tag),
    .ring_rsp_pop     (ring_rsp_pop),
    .far_clk          (far_clk),
    .far_rst          (far_rst),
    .scan_en          (scan_en),
    .bias0            (bias0),
    .bias1            (bias1),
    .bias2            (bias2),
    .trace_read_valid (trace_read_valid),
    .trace_read_busy  (trace_read_busy),
    .trace_read_data  (trace_read_data),
    .trace_running    (trace_running),
    .trace_done       (trace_done)
  );

  // numbered pushes
  logic [7:0] pushed = '0;

  assign ring_req_data = {24'd0, pushed + 8'd1};

  // cycles since the last push, as the ring pushes at most one word a frame of nine ring cycles
  logic [3:0] since_push = 4'd9;

  // ring cycles since the ring's own reset: after a ring reset the ring takes nothing until it has captured
  // ring_in_frame low, and then acts on a frame at its eighth byte, so its first push comes nine edges or more
  // after the last edge that took the reset (interface, Resets: byte 0 at R + 3 or later)
  logic [3:0] since_ring_reset = 4'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_req_push) begin
      pushed <= pushed + 8'd1;
    end
    since_push <= ring_req_push ? 4'd1 : ((since_push == 4'd9) ? 4'd9 : since_push + 4'd1);
    since_ring_reset <= ring_rst ? 4'd0 : ((since_ring_reset == 4'd15) ? 4'd15 : since_ring_reset + 4'd1);
  end

  // the ring's frame rules besides: one push in nine ring cycles at most and none in the first nine after a
  // ring reset. The numbers do not wrap: a run pushes at most 254 words.
  always_comb begin
    assume (!ring_req_push || pushed != 8'hFF);
    assume (!ring_req_push || since_push == 4'd9);
    assume (!ring_req_push || since_ring_reset >= 4'd9);
  end

  // monitor resets after power-up: how many and how long
  logic       far_rst_q = 1'b1;
  logic [2:0] far_resets = '0;
  logic [2:0] far_reset_edges = '0;

  always_ff @(posedge far_clk) begin
    far_rst_q <= far_rst;
    if (far_rst && !far_rst_q) begin
      far_resets <= far_resets + 3'd1;
    end
    far_reset_edges <= far_rst ? ((far_reset_edges == 3'd7) ? 3'd7 : far_reset_edges + 3'd1) : 3'd0;
  end

  always_comb begin
    assume (far_resets <= 3'(MAX_FAR_RESETS));
    // a monitor reset that has begun lasts MIN_FAR_RESET edges
    if (far_rst_q && !far_rst) begin
      assume (far_reset_edges >= 3'(MIN_FAR_RESET));
    end
  end

  logic ring_settled = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst) begin
      ring_settled <= 1'b1;
    end
  end

  if (!RING_RESETS) begin : g_no_ring_reset
    always_comb begin
      if (ring_settled) begin
        assume (!ring_rst);
      end
    end
  end

  // what the monitor end takes
  logic [7:0] taken = '0;

  always_ff @(posedge far_clk) begin
    if (u_env.u_dut.far_req_pop) begin
      taken <= u_env.u_dut.u_link_mon.far_req_data[7:0];
    end
  end

  always_comb begin
    if (u_env.u_dut.far_req_pop) begin
      never_pushed: assert (u_env.u_dut.u_link_mon.far_req_data[7:0] != 8'd0);
      in_turn: assert (u_env.u_dut.u_link_mon.far_req_data[7:0] > taken);
    end
  end

endmodule
