// Four-state reset check of the top level
`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_RING_CYCLES = 16;
  localparam int RUN_RING_CYCLES = 64;

  // Ports
  logic        clk_core;
  logic        rst_core_n;
  logic        trig_start;
  logic [2:0]  trig_profile;
  logic        mark_start;
  logic [79:0] dac_i;
  logic [79:0] dac_q;
  logic        clk_mon;
  logic        rst_mon_n;
  logic [11:0] mon_adc;
  logic [15:0] bias_word0;
  logic [15:0] bias_word1;
  logic [15:0] bias_word2;
  logic        bias_strobe;
  logic        clk_ring;
  logic        rst_ring_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lancelet dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .trig_start     (trig_start),
    .trig_profile   (trig_profile),
    .mark_start     (mark_start),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .clk_mon        (clk_mon),
    .rst_mon_n      (rst_mon_n),
    .mon_adc        (mon_adc),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks at their periods, with unrelated phases
  initial begin
    clk_core = 1'b0;
    #0.05;
    forever #0.338983 clk_core = ~clk_core;
  end

  initial begin
    clk_mon = 1'b0;
    #0.31;
    forever #1.25 clk_mon = ~clk_mon;
  end

  initial begin
    clk_ring = 1'b0;
    #1.07;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // Inputs, driven from time zero and changed at each falling edge of their clock.
  // The ring frame flag stays low, so no register access reads the uninitialised tables.
  initial begin
    rst_core_n = 1'b0;
    rst_mon_n = 1'b0;
    rst_ring_n = 1'b0;
    trig_start = 1'b0;
    trig_profile = 3'd0;
    mon_adc = 12'd0;
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
  end

  always @(negedge clk_core) begin
    trig_start <= ($urandom % 8) == 0;
    trig_profile <= 3'($urandom);
  end

  always @(negedge clk_mon) mon_adc <= 12'($urandom);

  always @(negedge clk_ring) begin
    ring_in_data <= 8'($urandom);
    scan_in <= 16'($urandom);
  end

  // Output checks, at each falling edge of the output's clock once its domain has left reset
  bit      core_checked;
  bit      mon_checked;
  bit      ring_checked;
  realtime core_release;
  realtime mon_release;
  realtime ring_release;
  int      failures;
  longint  checks;
  string   reported [$];

  function automatic void check_known(string name, logic [79:0] value, int width, realtime left_reset);
    logic [79:0] mask;
    mask = (80'd1 << width) - 80'd1;
    checks++;
    if ($isunknown(value & mask)) begin
      failures++;
      foreach (reported[k]) if (reported[k] == name) return;
      reported.push_back(name);
      $display("RESET CHECK: %s is %0h at %0.3f ns, %0.3f ns after its domain left reset", name, value & mask,
               $realtime, $realtime - left_reset);
    end
  endfunction

  always @(negedge clk_core) if (core_checked) begin
    check_known("mark_start", 80'(mark_start), 1, core_release);
    check_known("dac_i", dac_i, 80, core_release);
    check_known("dac_q", dac_q, 80, core_release);
  end

  always @(negedge clk_mon) if (mon_checked) begin
    check_known("bias_word0", 80'(bias_word0), 16, mon_release);
    check_known("bias_word1", 80'(bias_word1), 16, mon_release);
    check_known("bias_word2", 80'(bias_word2), 16, mon_release);
    check_known("bias_strobe", 80'(bias_strobe), 1, mon_release);
  end

  always @(negedge clk_ring) if (ring_checked) begin
    check_known("ring_out_data", 80'(ring_out_data), 8, ring_release);
    check_known("ring_out_frame", 80'(ring_out_frame), 1, ring_release);
    check_known("scan_out", 80'(scan_out), 16, ring_release);
  end

  // Resets held with every clock running, then released at a falling edge of each domain's clock.
  // The outputs must start unknown, or the run is not in four states and proves nothing.
  bit started_unknown;

  initial begin
    core_checked = 1'b0;
    mon_checked = 1'b0;
    ring_checked = 1'b0;
    failures = 0;
    checks = 0;
    #0.01;
    started_unknown = $isunknown({mark_start, dac_i, dac_q, bias_word0, bias_word1, bias_word2, bias_strobe,
                                  ring_out_data, ring_out_frame});
    repeat (RESET_RING_CYCLES) @(negedge clk_ring);
    fork
      begin
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_release = $realtime;
        ring_checked = 1'b1;
      end
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release = $realtime;
        core_checked = 1'b1;
      end
      begin
        @(negedge clk_mon);
        rst_mon_n = 1'b1;
        mon_release = $realtime;
        mon_checked = 1'b1;
      end
    join
    repeat (RUN_RING_CYCLES) @(negedge clk_ring);

    if (!started_unknown) begin
      $error("RESET CHECK FAIL: the outputs were known before any reset, so the run is not four-state");
    end else if (checks == 0) begin
      $error("RESET CHECK FAIL: no output was checked");
    end else if (failures != 0) begin
      $error("RESET CHECK FAIL: %0d unknown values on %0d outputs", failures, reported.size());
    end else begin
      $display("RESET CHECK PASS: %0d output samples known over %0d ring cycles after release", checks,
               RUN_RING_CYCLES);
    end
    $finish;
  end

endmodule
