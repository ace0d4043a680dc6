// Far resets that bounce while the ring writes that domain in every frame (finding R5-6)
`timescale 1ns/1ps

module lancelet_bounce_tb;

  import lancelet_tb_pkg::*;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_mon;
  logic        rst_mon_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        mark_start;
  logic [DAC_BITS-1:0] dac_i;
  logic [DAC_BITS-1:0] dac_q;
  logic [15:0] bias_word0;
  logic [15:0] bias_word1;
  logic [15:0] bias_word2;
  logic        bias_strobe;
  logic [15:0] scan_out;

  lancelet dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .trig_start     (1'b0),
    .trig_profile   (3'd0),
    .mark_start     (mark_start),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .clk_mon        (clk_mon),
    .rst_mon_n      (rst_mon_n),
    .mon_adc        (12'd0),
    .bias_word0     (bias_word0),
    .bias_word1     (bias_word1),
    .bias_word2     (bias_word2),
    .bias_strobe    (bias_strobe),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  lancelet_tb_ring ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .in_data   (ring_in_data),
    .in_frame  (ring_in_frame),
    .out_data  (ring_out_data),
    .out_frame (ring_out_frame)
  );

  // Word order through both links
  lancelet_tb_fifo_order #(.NAME("core requests"), .WIDTH(52)) core_requests (
    .wr_clk   (clk_ring),
    .wr_clear (dut.u_link_core.u_req_fifo.wr_clear),
    .wr_push  (dut.u_link_core.u_req_fifo.push_ok),
    .wr_data  (dut.u_link_core.u_req_fifo.wr_data),
    .rd_clk   (clk_core),
    .rd_clear (dut.u_link_core.u_req_fifo.rd_clear),
    .rd_take  (dut.u_link_core.u_req_fifo.pop_ok),
    .rd_data  (dut.u_link_core.u_req_fifo.rd_data)
  );

  lancelet_tb_fifo_order #(.NAME("core responses"), .WIDTH(34), .REQUESTS(1'b0)) core_responses (
    .wr_clk   (clk_core),
    .wr_clear (dut.u_link_core.u_rsp_fifo.wr_clear),
    .wr_push  (dut.u_link_core.u_rsp_fifo.push_ok),
    .wr_data  (dut.u_link_core.u_rsp_fifo.wr_data),
    .rd_clk   (clk_ring),
    .rd_clear (dut.u_link_core.u_rsp_fifo.rd_clear),
    .rd_take  (dut.u_link_core.u_rsp_fifo.pop_ok),
    .rd_data  (dut.u_link_core.u_rsp_fifo.rd_data)
  );

  lancelet_tb_fifo_order #(.NAME("monitor requests"), .WIDTH(52)) monitor_requests (
    .wr_clk   (clk_ring),
    .wr_clear (dut.u_link_mon.u_req_fifo.wr_clear),
    .wr_push  (dut.u_link_mon.u_req_fifo.push_ok),
    .wr_data  (dut.u_link_mon.u_req_fifo.wr_data),
    .rd_clk   (clk_mon),
    .rd_clear (dut.u_link_mon.u_req_fifo.rd_clear),
    .rd_take  (dut.u_link_mon.u_req_fifo.pop_ok),
    .rd_data  (dut.u_link_mon.u_req_fifo.rd_data)
  );

  lancelet_tb_fifo_order #(.NAME("monitor responses"), .WIDTH(34), .REQUESTS(1'b0)) monitor_responses (
    .wr_clk   (clk_mon),
    .wr_clear (dut.u_link_mon.u_rsp_fifo.wr_clear),
    .wr_push  (dut.u_link_mon.u_rsp_fifo.push_ok),
    .wr_data  (dut.u_link_mon.u_rsp_fifo.wr_data),
    .rd_clk   (clk_ring),
    .rd_clear (dut.u_link_mon.u_rsp_fifo.rd_clear),
    .rd_take  (dut.u_link_mon.u_rsp_fifo.pop_ok),
    .rd_data  (dut.u_link_mon.u_rsp_fifo.rd_data)
  );

  // Clocks
  // +mon_offset (ns) sets the phase of clk_mon against clk_ring and +mon_half another half period, so that
  // the phase drifts. +core_locked runs clk_core at seven cycles to each ring cycle (1.4 GHz), restarted on
  // every clk_ring rise, so that every clk_ring rise is also a clk_core rise. The 2 ps that the rounding of
  // its half period leaves go into the last low phase of each ring cycle.
  real mon_offset = 0.31;
  real mon_half = 1.25;
  bit  core_locked = 1'b0;

  initial begin
    core_locked = $test$plusargs("core_locked");
    clk_core = 1'b0;
    if (core_locked) begin
      forever begin
        @(posedge clk_ring);
        clk_core = 1'b1;
        repeat (6) begin
          #0.357 clk_core = 1'b0;
          #0.357 clk_core = 1'b1;
        end
        #0.357 clk_core = 1'b0;
      end
    end else begin
      #0.05;
      forever begin
        #0.338983 clk_core = 1'b1;
        #0.338983 clk_core = 1'b0;
      end
    end
  end

  initial begin
    void'($value$plusargs("mon_offset=%f", mon_offset));
    void'($value$plusargs("mon_half=%f", mon_half));
    clk_mon = 1'b0;
    #(mon_offset);
    forever begin
      #(mon_half) clk_mon = 1'b1;
      #(mon_half) clk_mon = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #1.07;
    forever begin
      #2.5 clk_ring = 1'b1;
      #2.5 clk_ring = 1'b0;
    end
  end

  // Domain under test
  // The core bounces with rst_core_n and takes writes of OFFSET_I, the monitor with rst_mon_n and writes of
  // DITHER_AMPLITUDE0. Two registers of that domain are written before the resets and must read zero after.
  bit        core_domain;
  bit [15:0] traffic_address;
  bit [15:0] cleared_address [2];
  int        accepted_after;

  task automatic far_edge();
    if (core_domain) @(negedge clk_core);
    else @(negedge clk_mon);
  endtask

  task automatic far_pin(input bit level);
    if (core_domain) rst_core_n = level;
    else rst_mon_n = level;
  endtask

  // Reset bounce
  realtime ring_rise;
  realtime last_rise;
  bit      bounce_done;

  task automatic bounce(input int w1, input int g1, input int w2, input int g2, input int w3);
    far_edge();
    far_pin(1'b0);
    repeat (w1) far_edge();
    far_pin(1'b1);
    repeat (g1) far_edge();
    far_pin(1'b0);
    repeat (w2) far_edge();
    far_pin(1'b1);
    repeat (g2) far_edge();
    far_pin(1'b0);
    repeat (w3) far_edge();
    far_pin(1'b1);
    last_rise = $realtime;
    bounce_done = 1'b1;
  endtask

  // Power-up: rst_ring_n and the far pin low together, the far pin released d far cycles after rst_ring_n,
  // then two more far pulses
  task automatic power_up_bounce(input int d, input int w, input int g1, input int g2);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    far_pin(1'b0);
    repeat (24) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_rise = $realtime;
    repeat (d) far_edge();
    far_edge();
    far_pin(1'b1);
    repeat (g1) far_edge();
    far_pin(1'b0);
    repeat (w) far_edge();
    far_pin(1'b1);
    repeat (g2) far_edge();
    far_pin(1'b0);
    far_edge();
    far_pin(1'b1);
    last_rise = $realtime;
    bounce_done = 1'b1;
  endtask

  bit debug = 1'b0;
  int misses = 0;

  function automatic void miss(string where, string what);
    misses++;
    if (misses <= 40) fail({where, ": ", what});
  endfunction

  // Halves out of step: one half clears its FIFO ends while the other is ready, the state in which finding
  // R5-6 took a word never pushed. Watched during trials only, since the design starts from random values.
  bit watching = 1'b0;
  bit out_of_step_seen;

  always @(posedge clk_ring) begin
    if (watching && ((dut.u_link_mon.ring_clear && dut.u_link_mon.far_ready) ||
                     (dut.u_link_core.ring_clear && dut.u_link_core.far_ready)))
      out_of_step_seen = 1'b1;
  end

  always @(posedge clk_mon) begin
    if (watching && dut.u_link_mon.far_clear && dut.u_link_mon.ring_ready) out_of_step_seen = 1'b1;
  end

  always @(posedge clk_core) begin
    if (watching && dut.u_link_core.far_clear && dut.u_link_core.ring_ready) out_of_step_seen = 1'b1;
  end

  // Running sum of what leaves the ring pins, printed per trial with +debug, so that two versions of the RTL
  // can be compared trial by trial
  bit [31:0] out_sum = 32'h0;

  always @(posedge clk_ring) begin
    out_sum = {out_sum[30:0], out_sum[31]} ^ {23'd0, ring_out_frame, ring_out_data};
  end

  function automatic int order_count(int kind);
    case (kind)
      0: return core_requests.never_pushed + core_responses.never_pushed + monitor_requests.never_pushed +
                monitor_responses.never_pushed;
      1: return core_requests.taken_twice + core_responses.taken_twice + monitor_requests.taken_twice +
                monitor_responses.taken_twice;
      default: return core_requests.errors() + core_responses.errors() + monitor_requests.errors() +
                      monitor_responses.errors();
    endcase
  endfunction

  int trials = 0;
  int accepted_late = 0;
  int out_of_step = 0;
  int never_pushed = 0;
  int taken_twice = 0;
  int out_of_order = 0;

  // One trial: bounce, writes in every frame, then the checks of the frames from the first accepted ring
  // cycle after the last rise on. In a power-up trial the writes start lead ring cycles after the ring's
  // first accepted frame.
  task automatic trial(input int w1, input int g1, input int w2, input int g2, input int w3, input int lead,
                       input bit power_up = 1'b0, input int d = 0);
    bit [7:0]  status;
    bit [7:0]  first;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] last_late;
    bit        have_late;
    int        written;
    int        late;
    int        order_before [3];
    string     where;
    if (power_up)
      where = $sformatf("power-up d%0d w%0d g%0d g%0d start %0d", d, w2, g1, g2, lead);
    else
      where = $sformatf("bounce w%0d g%0d w%0d g%0d w%0d lead %0d", w1, g1, w2, g2, w3, lead);
    trials++;

    // Quiet link, reset flags cleared, and two registers written that the resets must return to zero
    repeat (60) @(negedge clk_ring);
    ring.align_now();
    ring.access(CMD_WRITE, 4'(RING_ID), A_RESET_FLAGS, 32'h7, status, data);
    ring.access(CMD_WRITE, 4'(RING_ID), cleared_address[0], 32'(8'h80 | 8'(trials % 128)), status, data);
    ring.access(CMD_WRITE, 4'(RING_ID), cleared_address[1], 32'(12'h100 + 12'(trials % 256)), status, data);
    ring.split(CMD_READ, cleared_address[1], 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != 32'(12'h100 + 12'(trials % 256)))
      miss(where, $sformatf("register 0x%04h reads %s 0x%08h before the resets", cleared_address[1],
                            status_name(status), data));

    watching = 1'b1;
    out_of_step_seen = 1'b0;
    for (int k = 0; k < 3; k++) order_before[k] = order_count(k);
    bounce_done = 1'b0;
    have_late = 1'b0;
    written = 0;
    late = 0;
    fork
      begin
        if (power_up) begin
          power_up_bounce(d, w2, g1, g2);
        end else begin
          repeat (lead) far_edge();
          bounce(w1, g1, w2, g2, w3);
        end
      end
      begin
        if (power_up) begin
          @(negedge clk_ring);
          wait (rst_ring_n == 1'b0);
          wait (rst_ring_n == 1'b1);
          repeat (3 + lead) @(negedge clk_ring);
        end
        ring.align_now();
        while (!bounce_done || late < 3) begin
          value = 32'(((trials * 37 + written) % 4000) + 16);
          ring.access(CMD_WRITE, 4'(RING_ID), traffic_address, value, status, data);
          written++;
          if (debug)
            $display("write %0d of 0x%08h status %0d byte0 %0.2f last_rise %0.2f done %0d", written, value, status,
                     ring.byte0_time, last_rise, bounce_done);
          if (bounce_done && ring.byte0_time >= last_rise + accepted_after * 5.0 - 0.01) begin
            accepted_late++;
            late++;
            if (status != ST_OK)
              miss(where, $sformatf("write 0x%08h, byte 0 %0.1f ns after the last rise, answered %s", value,
                                    ring.byte0_time - last_rise, status_name(status)));
            last_late = value;
            have_late = 1'b1;
          end
        end
      end
    join

    if (!have_late) begin
      miss(where, $sformatf("no write had its byte 0 %0d ring cycles after the last rise", accepted_after));
      return;
    end

    // The last write wins
    ring.split(CMD_READ, traffic_address, 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != last_late)
      miss(where, $sformatf("register 0x%04h reads %s 0x%08h, expected done 0x%08h", traffic_address,
                            status_name(status), data, last_late));

    // The writes from before the resets are gone
    for (int k = 0; k < 2; k++) begin
      ring.split(CMD_READ, cleared_address[k], 32'h0, 16, first, status, data);
      if (status != ST_DONE || data != 32'h0)
        miss(where, $sformatf("register 0x%04h reads %s 0x%08h after the resets, expected done 0x00000000",
                              cleared_address[k], status_name(status), data));
    end

    // Three more writes, then the last of them
    for (int k = 0; k < 3; k++) begin
      ring.access(CMD_WRITE, 4'(RING_ID), cleared_address[0], 32'((trials + 7 * k) % 128), status, data);
      if (status != ST_OK)
        miss(where, $sformatf("register 0x%04h write %0d answered %s", cleared_address[0], k, status_name(status)));
    end
    ring.split(CMD_READ, cleared_address[0], 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != 32'((trials + 14) % 128))
      miss(where, $sformatf("register 0x%04h reads %s 0x%08h, expected done 0x%08h", cleared_address[0],
                            status_name(status), data, 32'((trials + 14) % 128)));

    // The links kept in step and in order
    watching = 1'b0;
    if (out_of_step_seen) begin
      out_of_step++;
      miss(where, "one half of a link cleared its FIFO ends while the other half was ready");
    end
    if (order_count(0) > order_before[0]) never_pushed++;
    if (order_count(1) > order_before[1]) taken_twice++;
    if (order_count(2) > order_before[2]) begin
      out_of_order++;
      miss(where, $sformatf("%0d words taken out of link order", order_count(2) - order_before[2]));
    end
    if (debug) $display("%s: pins %08h", where, out_sum);

    // And the far reset was seen
    ring.access(CMD_READ, 4'(RING_ID), A_RESET_FLAGS, 32'h0, status, data);
    if (status != ST_OK || data[core_domain ? 0 : 1] != 1'b1)
      miss(where, $sformatf("RESET_FLAGS reads %s 0x%08h, expected the %s bit", status_name(status), data,
                            core_domain ? "core" : "monitor"));
  endtask

  initial begin
    int w_last;
    int leads;
    int gap;
    int first_gaps [$];
    int second_gaps [$];
    int d_step;
    string domain;
    core_domain = $test$plusargs("core");
    if (core_domain) begin
      traffic_address = A_OFFSET_I;
      cleared_address[0] = A_IQ_SKEW;
      cleared_address[1] = A_OFFSET_Q;
      accepted_after = 16;
      domain = "rst_core_n";
    end else begin
      traffic_address = A_DITHER_AMPLITUDE0;
      cleared_address[0] = A_REFERENCE_DELAY;
      cleared_address[1] = A_DITHER_AMPLITUDE0 + 16'd1;
      accepted_after = 16;
      domain = "rst_mon_n";
    end

    // Gaps in far cycles. The core's reach over its longer handshake in as many steps.
    if (core_domain) second_gaps = '{2, 3, 4, 6, 8, 11, 16, 22, 30, 40, 52};
    else second_gaps = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    first_gaps = second_gaps;
    if ($value$plusargs("g1=%d", gap)) first_gaps = '{gap};
    if ($value$plusargs("g2=%d", gap)) second_gaps = '{gap};
    w_last = 2;
    leads = 20;
    void'($value$plusargs("leads=%d", leads));
    void'($value$plusargs("w_last=%d", w_last));
    d_step = core_domain ? 7 : 2;
    debug = $test$plusargs("debug");

    rst_core_n = 1'b0;
    rst_mon_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (24) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_mon_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (40) @(negedge clk_ring);

    if ($test$plusargs("power_up")) begin
      // Far pin released 0, d_step or 2 d_step far cycles after rst_ring_n, then two more far pulses, the
      // first of them after one of the seven shortest gaps
      for (int d = 0; d <= 2 * d_step; d += d_step)
        for (int w = 1; w <= w_last; w++)
          for (int i = 0; i < 7 && i < first_gaps.size(); i++)
            foreach (second_gaps[j])
              for (int start = 0; start < 10; start++) trial(1, first_gaps[i], w, second_gaps[j], 1, start, 1'b1, d);
    end else begin
      for (int w = 1; w <= w_last; w++)
        foreach (first_gaps[i])
          foreach (second_gaps[j])
            for (int lead = 0; lead < leads; lead++) trial(w, first_gaps[i], w, second_gaps[j], 1, lead);
    end

    $display("bounce: offset %0.2f ns, clk_mon half period %0.4f ns, clk_core %s, %s, %0d trials, %0d writes %0d ring cycles or more after the last rise, %0d misses",
             mon_offset, mon_half, core_locked ? "seven to a ring cycle" : "1.475 GHz", domain, trials, accepted_late,
             accepted_after, misses);
    $display("bounce: links, halves out of step in %0d trials, a word never pushed taken in %0d, a word taken twice in %0d, any word out of order in %0d",
             out_of_step, never_pushed, taken_twice, out_of_order);
    if (failures == 0 && misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d misses)", misses);
    $finish;
  end

endmodule
