// The monitor link between the ring's rules and the monitor registers, under the power-up reset and the
// clock ratio, with the response synchronizer's first stage checked
// FIRST_STAGE 1 checks the first stage at every ring edge that takes no reset, 2 only until the link's halves
// first part (one clears its FIFO ends while the other is ready, finding R5-6), and 0 not at all, for checks
// that use this module as their setting. STRICT keeps exactly two monitor edges in every ring period.
module lancelet_link_mon_check #(
  parameter int FAR_EDGES   = 3,
  parameter bit STRICT      = 1'b0,
  parameter int FIRST_STAGE = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_req_push,
  input  logic [2:0]  ring_req_kind,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_data,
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

  logic ring_req_full;
  logic ring_rsp_valid;
  logic ring_link_ready;

  lancelet_link_mon u_dut (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_req_push        (ring_req_push),
    .ring_req_kind        (ring_req_kind),
    .ring_req_addr        (ring_req_addr),
    .ring_req_data        (ring_req_data),
    .ring_req_tag         (ring_req_tag),
    .ring_rsp_pop         (ring_rsp_pop),
    .far_clk              (far_clk),
    .far_rst              (far_rst),
    .scan_en              (scan_en),
    .bias0                (bias0),
    .bias1                (bias1),
    .bias2                (bias2),
    .trace_read_valid     (trace_read_valid),
    .trace_read_busy      (trace_read_busy),
    .trace_read_data      (trace_read_data),
    .trace_running        (trace_running),
    .trace_done           (trace_done),
    .ring_req_full        (ring_req_full),
    .ring_rsp_valid       (ring_rsp_valid),
    .ring_link_ready      (ring_link_ready)
  );

  // ring interface
  // As the ring does, a request is pushed only while the link takes it and every response is popped at once.
  always_comb begin
    assume (!ring_req_push || (ring_link_ready && !ring_req_full));
    assume (ring_rsp_pop == ring_rsp_valid);
  end

  lancelet_power_up_reset u_power_up (
    .ring_clk (ring_clk),
    .far_clk  (far_clk),
    .ring_rst (ring_rst),
    .far_rst  (far_rst)
  );

  if (STRICT) begin : g_strict
    lancelet_two_to_one u_clocks (
      .ring_clk (ring_clk),
      .far_clk  (far_clk)
    );
  end else begin : g_ratio
    lancelet_clock_ratio #(.FAR_EDGES(FAR_EDGES)) u_clocks (
      .ring_clk (ring_clk),
      .far_clk  (far_clk)
    );
  end

  // halves parted, sticky, taken at the edges of both clocks
  logic parted_now;
  logic ring_saw_parted = 1'b0;
  logic far_saw_parted = 1'b0;
  logic parted;

  assign parted_now = (u_dut.u_link_mon.ring_clear & u_dut.u_link_mon.far_ready)
                    | (u_dut.u_link_mon.far_clear & u_dut.u_link_mon.ring_ready);

  always_ff @(posedge ring_clk) begin
    ring_saw_parted <= ring_saw_parted | parted_now;
  end

  always_ff @(posedge far_clk) begin
    far_saw_parted <= far_saw_parted | parted_now;
  end

  assign parted = ring_saw_parted | far_saw_parted | parted_now;

  if (FIRST_STAGE != 0) begin : g_first_stage
    lancelet_first_stage_check #(.WIDTH(3)) u_check (
      .clk     (ring_clk),
      .rst     (u_dut.u_link_mon.u_rsp_fifo.u_wr_ptr_sync.rst),
      .d       (u_dut.u_link_mon.u_rsp_fifo.u_wr_ptr_sync.d),
      .first   (u_dut.u_link_mon.u_rsp_fifo.u_wr_ptr_sync.stage_q[0]),
      .excused ((FIRST_STAGE == 2) && parted)
    );
  end

endmodule
