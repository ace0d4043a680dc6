// Monitor resets that bounce: three short rst_mon_n pulses a few clk_mon cycles apart while the ring host
// writes a monitor register in every frame, checked at the block's pins against Lancelet-DDS interface,
// sections Register ring and Resets (finding R5-6 of the design review)
//
// clk_ring runs at 200 MHz and clk_mon at 400 MHz, at the phase given by +mon_offset (ns); +mon_half (ns)
// sets another half period of clk_mon, so that its phase drifts against clk_ring. Each
// trial waits for a quiet link, then pulses rst_mon_n low for w1, w2 and w3 monitor edges with g1 and g2
// monitor cycles high between the pulses, and keeps writing DITHER_AMPLITUDE0 with a new value in every
// frame until three frames have had their byte 0 16 ring cycles or more after rst_mon_n last rose. The interface gives, for every frame whose byte 0
// is captured 16 ring cycles or more after that rise: ok for a posted write, and the written values in
// order, and registers at their reset values unless written after the reset. So each trial writes
// REFERENCE_DELAY and DITHER_AMPLITUDE1 before the resets, and checks that the writes after the last rise
// answer ok, that DITHER_AMPLITUDE0 then reads the last one, that REFERENCE_DELAY and DITHER_AMPLITUDE1 read
// zero, and that three writes of REFERENCE_DELAY after the traffic read back as the last of them.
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

  // Clocks: clk_ring and clk_mon at 1:2 from one time base, so their phase stays as set unless mon_half moves
  real mon_offset = 0.31;
  real mon_half = 1.25;

  initial begin
    clk_core = 1'b0;
    #0.05;
    forever begin
      #0.338983 clk_core = 1'b1;
      #0.338983 clk_core = 1'b0;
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

  // Reset bounce
  realtime ring_rise;
  realtime last_rise;
  bit      bounce_done;

  task automatic bounce(input int w1, input int g1, input int w2, input int g2, input int w3);
    @(negedge clk_mon);
    rst_mon_n = 1'b0;
    repeat (w1) @(negedge clk_mon);
    rst_mon_n = 1'b1;
    repeat (g1) @(negedge clk_mon);
    rst_mon_n = 1'b0;
    repeat (w2) @(negedge clk_mon);
    rst_mon_n = 1'b1;
    repeat (g2) @(negedge clk_mon);
    rst_mon_n = 1'b0;
    repeat (w3) @(negedge clk_mon);
    rst_mon_n = 1'b1;
    last_rise = $realtime;
    bounce_done = 1'b1;
  endtask

  bit debug = 1'b0;
  int misses = 0;
  // Diagnosis only, not a check: trials in which the ring half cleared its FIFO ends while the monitor half
  // was ready, the state that the formal search of R5-6 reaches
  int out_of_step = 0;
  bit out_of_step_seen;

  always @(posedge clk_ring) begin
    if (dut.u_link_mon.ring_clear && dut.u_link_mon.far_ready) out_of_step_seen = 1'b1;
  end

  // Diagnosis only: a running sum of what leaves the ring pins, printed per trial with +debug, so that two
  // versions of the RTL can be compared trial by trial
  bit [31:0] out_sum = 32'h0;

  always @(posedge clk_ring) begin
    out_sum = {out_sum[30:0], out_sum[31]} ^ {23'd0, ring_out_frame, ring_out_data};
  end

  // Diagnosis only: words that the monitor registers take and the ring never sent (all zero), and writes
  // taken twice in one trial (every write of a trial carries a value of its own)
  int  never_sent = 0;
  int  taken_twice = 0;
  bit  never_sent_seen;
  bit  twice_seen;
  bit [50:0] taken_words [$];

  always @(posedge clk_mon) begin
    if (dut.u_link_mon.far_req_valid && dut.u_link_mon.far_req_pop) begin
      if (dut.u_link_mon.far_req_addr == 16'h0 && dut.u_link_mon.far_req_data == 32'h0) never_sent_seen = 1'b1;
      else if (dut.u_link_mon.far_req_kind == 3'd0) begin
        foreach (taken_words[k])
          if (taken_words[k] == {dut.u_link_mon.far_req_kind, dut.u_link_mon.far_req_addr, dut.u_link_mon.far_req_data}) begin
            twice_seen = 1'b1;
            if (debug) $display("diagnosis: 0x%04h = 0x%08h taken again at %0.2f ns", dut.u_link_mon.far_req_addr,
                                dut.u_link_mon.far_req_data, $realtime);
          end
        taken_words.push_back({dut.u_link_mon.far_req_kind, dut.u_link_mon.far_req_addr, dut.u_link_mon.far_req_data});
      end
    end
  end

  int trials = 0;
  int accepted_late = 0;

  function automatic void miss(string where, string what);
    misses++;
    if (misses <= 40) fail({where, ": ", what});
  endfunction

  // Power-up: rst_ring_n and rst_mon_n low together, rst_mon_n released d monitor cycles after rst_ring_n,
  // then two more monitor pulses
  task automatic power_up_bounce(input int d, input int w, input int g1, input int g2);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    rst_mon_n = 1'b0;
    repeat (20) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_rise = $realtime;
    repeat (d) @(negedge clk_mon);
    @(negedge clk_mon);
    rst_mon_n = 1'b1;
    repeat (g1) @(negedge clk_mon);
    rst_mon_n = 1'b0;
    repeat (w) @(negedge clk_mon);
    rst_mon_n = 1'b1;
    repeat (g2) @(negedge clk_mon);
    rst_mon_n = 1'b0;
    @(negedge clk_mon);
    rst_mon_n = 1'b1;
    last_rise = $realtime;
    bounce_done = 1'b1;
  endtask

  // One trial: bounce, writes in every frame, then the checks of the frames after the last rise. In a
  // power-up trial the writes start lead ring cycles after the ring's first accepted frame.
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
    string     where;
    if (power_up)
      where = $sformatf("power-up d%0d w%0d g%0d g%0d start %0d offset %0.2f", d, w2, g1, g2, lead, mon_offset);
    else
      where = $sformatf("bounce w%0d g%0d w%0d g%0d w%0d lead %0d offset %0.2f", w1, g1, w2, g2, w3, lead, mon_offset);
    trials++;

    // quiet link, reset flag cleared, and two registers written that the resets must return to zero
    repeat (60) @(negedge clk_ring);
    ring.align_now();
    ring.access(CMD_WRITE, 4'(RING_ID), A_RESET_FLAGS, 32'h7, status, data);
    ring.access(CMD_WRITE, 4'(RING_ID), A_REFERENCE_DELAY, 32'(8'h80 | 8'(trials % 128)), status, data);
    ring.access(CMD_WRITE, 4'(RING_ID), A_DITHER_AMPLITUDE0 + 1, 32'(12'h100 + 12'(trials % 256)), status, data);
    ring.split(CMD_READ, A_DITHER_AMPLITUDE0 + 1, 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != 32'(12'h100 + 12'(trials % 256)))
      miss(where, $sformatf("DITHER_AMPLITUDE1 reads %s 0x%08h before the resets", status_name(status), data));

    out_of_step_seen = 1'b0;
    never_sent_seen = 1'b0;
    twice_seen = 1'b0;
    taken_words.delete();
    bounce_done = 1'b0;
    have_late = 1'b0;
    written = 0;
    late = 0;
    fork
      begin
        if (power_up) begin
          power_up_bounce(d, w2, g1, g2);
        end else begin
          repeat (lead) @(negedge clk_mon);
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
          ring.access(CMD_WRITE, 4'(RING_ID), A_DITHER_AMPLITUDE0, value, status, data);
          written++;
          if (debug) $display("write %0d of 0x%08h status %0d byte0 %0.2f last_rise %0.2f done %0d", written, value, status,
                              ring.byte0_time, last_rise, bounce_done);
          if (bounce_done && ring.byte0_time >= last_rise + 16 * 5.0 - 0.01) begin
            accepted_late++;
            late++;
            if (status != ST_OK)
              miss(where, $sformatf("write 0x%08h, byte 0 %0.1f ns after rst_mon_n rose, answered %s",
                                    value, ring.byte0_time - last_rise, status_name(status)));
            last_late = value;
            have_late = 1'b1;
          end
        end
      end
    join

    if (!have_late) begin
      miss(where, "no write had its byte 0 16 ring cycles after the last rise");
      return;
    end

    // the last write wins
    ring.split(CMD_READ, A_DITHER_AMPLITUDE0, 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != last_late)
      miss(where, $sformatf("DITHER_AMPLITUDE0 reads %s 0x%08h, expected done 0x%08h", status_name(status), data,
                            last_late));

    // the writes from before the resets are gone
    ring.split(CMD_READ, A_REFERENCE_DELAY, 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != 32'h0)
      miss(where, $sformatf("REFERENCE_DELAY reads %s 0x%08h after the resets, expected done 0x00000000",
                            status_name(status), data));
    ring.split(CMD_READ, A_DITHER_AMPLITUDE0 + 1, 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != 32'h0)
      miss(where, $sformatf("DITHER_AMPLITUDE1 reads %s 0x%08h after the resets, expected done 0x00000000",
                            status_name(status), data));

    // three more writes, then the last of them
    for (int k = 0; k < 3; k++) begin
      ring.access(CMD_WRITE, 4'(RING_ID), A_REFERENCE_DELAY, 32'((trials + 7 * k) % 128), status, data);
      if (status != ST_OK)
        miss(where, $sformatf("REFERENCE_DELAY write %0d answered %s", k, status_name(status)));
    end
    ring.split(CMD_READ, A_REFERENCE_DELAY, 32'h0, 16, first, status, data);
    if (status != ST_DONE || data != 32'((trials + 14) % 128))
      miss(where, $sformatf("REFERENCE_DELAY reads %s 0x%08h, expected done 0x%08h", status_name(status), data,
                            32'((trials + 14) % 128)));

    if (out_of_step_seen) begin
      out_of_step++;
      if (debug) $display("%s: out of step", where);
    end
    if (debug) $display("%s: pins %08h", where, out_sum);
    if (never_sent_seen) never_sent++;
    if (twice_seen) taken_twice++;
    if (debug && (never_sent_seen || twice_seen))
      $display("%s: never sent %0d, taken twice %0d", where, never_sent_seen, twice_seen);

    // and the monitor reset was seen
    ring.access(CMD_READ, 4'(RING_ID), A_RESET_FLAGS, 32'h0, status, data);
    if (status != ST_OK || data[1] != 1'b1)
      miss(where, $sformatf("RESET_FLAGS reads %s 0x%08h, expected the monitor bit", status_name(status), data));
  endtask

  initial begin
    int w_first;
    int w_last;
    int g_first;
    int g_last;
    int leads;
    w_first = 1;
    w_last = 2;
    g_first = 2;
    g_last = 12;
    leads = 20;
    void'($value$plusargs("leads=%d", leads));
    void'($value$plusargs("g_last=%d", g_last));
    debug = $test$plusargs("debug");
    rst_core_n = 1'b0;
    rst_mon_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (20) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_mon_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (40) @(negedge clk_ring);

    if ($test$plusargs("power_up")) begin
      // rst_mon_n released 0 to 4 monitor cycles after rst_ring_n, then two more monitor pulses
      for (int d = 0; d <= 4; d += 2)
        for (int w = w_first; w <= w_last; w++)
          for (int g1 = g_first; g1 <= 8; g1++)
            for (int g2 = g_first; g2 <= g_last; g2++)
              for (int start = 0; start < 10; start++) trial(1, g1, w, g2, 1, start, 1'b1, d);
    end else begin
      for (int w = w_first; w <= w_last; w++) begin
        for (int g1 = g_first; g1 <= g_last; g1++) begin
          for (int g2 = g_first; g2 <= g_last; g2++) begin
            for (int lead = 0; lead < leads; lead++) trial(w, g1, w, g2, 1, lead);
          end
        end
      end
    end

    $display("bounce: offset %0.2f ns, clk_mon half period %0.4f ns, %0d trials, %0d writes 16 ring cycles or more after the last rise, %0d misses",
             mon_offset, mon_half, trials, accepted_late, misses);
    $display("bounce: diagnosis, the link's halves out of step in %0d trials, a word never sent taken in %0d, a word taken twice in %0d",
             out_of_step, never_sent, taken_twice);
    if (failures == 0 && misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d misses)", misses);
    $finish;
  end

endmodule
