// The monitor link between the ring's rules and the monitor registers, under the power-up reset and the
// clock ratio, with the response synchronizer's first stage checked
module lancelet_link_mon_check #(
  parameter int FAR_EDGES = 3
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

  lancelet_clock_ratio #(.FAR_EDGES(FAR_EDGES)) u_clocks (
    .ring_clk (ring_clk),
    .far_clk  (far_clk)
  );

  lancelet_first_stage_check #(.WIDTH(3)) u_check (
    .clk   (ring_clk),
    .rst   (u_dut.u_link_mon.u_rsp_fifo.u_wr_ptr_sync.rst),
    .d     (u_dut.u_link_mon.u_rsp_fifo.u_wr_ptr_sync.d),
    .first (u_dut.u_link_mon.u_rsp_fifo.u_wr_ptr_sync.stage_q[0])
  );

endmodule
