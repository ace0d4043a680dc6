// The testbench with the word order of both links checked in every run, read at the ends of their FIFOs, and
// the arm scale of every lane held under each valid sample
`timescale 1ns/1ps

module lancelet_tb_order;

  lancelet_tb tb ();

  lancelet_tb_fifo_order #(.NAME("core requests"), .WIDTH(52)) core_requests (
    .wr_clk   (tb.clk_ring),
    .wr_clear (tb.dut.u_link_core.u_req_fifo.wr_clear),
    .wr_push  (tb.dut.u_link_core.u_req_fifo.push_ok),
    .wr_data  (tb.dut.u_link_core.u_req_fifo.wr_data),
    .rd_clk   (tb.clk_core),
    .rd_clear (tb.dut.u_link_core.u_req_fifo.rd_clear),
    .rd_take  (tb.dut.u_link_core.u_req_fifo.pop_ok),
    .rd_data  (tb.dut.u_link_core.u_req_fifo.rd_data)
  );

  lancelet_tb_fifo_order #(.NAME("core responses"), .WIDTH(34), .REQUESTS(1'b0)) core_responses (
    .wr_clk   (tb.clk_core),
    .wr_clear (tb.dut.u_link_core.u_rsp_fifo.wr_clear),
    .wr_push  (tb.dut.u_link_core.u_rsp_fifo.push_ok),
    .wr_data  (tb.dut.u_link_core.u_rsp_fifo.wr_data),
    .rd_clk   (tb.clk_ring),
    .rd_clear (tb.dut.u_link_core.u_rsp_fifo.rd_clear),
    .rd_take  (tb.dut.u_link_core.u_rsp_fifo.pop_ok),
    .rd_data  (tb.dut.u_link_core.u_rsp_fifo.rd_data)
  );

  lancelet_tb_fifo_order #(.NAME("monitor requests"), .WIDTH(52)) monitor_requests (
    .wr_clk   (tb.clk_ring),
    .wr_clear (tb.dut.u_link_mon.u_req_fifo.wr_clear),
    .wr_push  (tb.dut.u_link_mon.u_req_fifo.push_ok),
    .wr_data  (tb.dut.u_link_mon.u_req_fifo.wr_data),
    .rd_clk   (tb.clk_mon),
    .rd_clear (tb.dut.u_link_mon.u_req_fifo.rd_clear),
    .rd_take  (tb.dut.u_link_mon.u_req_fifo.pop_ok),
    .rd_data  (tb.dut.u_link_mon.u_req_fifo.rd_data)
  );

  lancelet_tb_fifo_order #(.NAME("monitor responses"), .WIDTH(34), .REQUESTS(1'b0)) monitor_responses (
    .wr_clk   (tb.clk_mon),
    .wr_clear (tb.dut.u_link_mon.u_rsp_fifo.wr_clear),
    .wr_push  (tb.dut.u_link_mon.u_rsp_fifo.push_ok),
    .wr_data  (tb.dut.u_link_mon.u_rsp_fifo.wr_data),
    .rd_clk   (tb.clk_ring),
    .rd_clear (tb.dut.u_link_mon.u_rsp_fifo.rd_clear),
    .rd_take  (tb.dut.u_link_mon.u_rsp_fifo.pop_ok),
    .rd_data  (tb.dut.u_link_mon.u_rsp_fifo.rd_data)
  );

  for (genvar lane = 0; lane < lancelet_tb_pkg::LANES; lane++) begin : gen_scale_hold
    lancelet_tb_scale_hold #(.LANE(lane)) scale_hold (
      .datapath_clk (tb.dut.gen_lane[lane].u_lane.datapath_clk),
      .rst          (tb.dut.gen_lane[lane].u_lane.rst),
      .valid_sum    (tb.dut.gen_lane[lane].u_lane.valid[12]),
      .scale_i      (tb.dut.gen_lane[lane].u_lane.arm_scale_i),
      .scale_q      (tb.dut.gen_lane[lane].u_lane.arm_scale_q)
    );
  end

  final begin
    $display("link order: %s; %s; %s; %s", core_requests.summary(), core_responses.summary(),
             monitor_requests.summary(), monitor_responses.summary());
    $display("scale hold: %s", gen_scale_hold[0].scale_hold.summary());
  end

endmodule
