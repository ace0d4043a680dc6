// Scan shift through every chain of the netlist, recorded cycle by cycle
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int CHAINS = 16;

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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

  // One Galois LFSR per chain (x^32 + x^22 + x^2 + x + 1), each from its own seed
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] observed;
  int cycles;
  string stream;
  int stream_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "SCAN SHIFT: no +cycles");
    end
    if (!$value$plusargs("stream=%s", stream)) begin
      $fatal(1, "SCAN SHIFT: no +stream");
    end
    stream_file = $fopen(stream, "w");
    if (stream_file == 0) begin
      $fatal(1, "SCAN SHIFT: cannot write %s", stream);
    end

    // Shift mode, resets released, functional inputs quiet
    {clk_core, clk_mon, clk_ring} = '0;
    scan_en = 1'b1;
    {rst_core_n, rst_mon_n, rst_ring_n} = '1;
    trig_start = 1'b0;
    trig_profile = '0;
    mon_adc = '0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1ACE_0001 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Each cycle scan_out is sampled before the falling edge, then the next bit goes in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed = scan_out;
      {clk_core, clk_mon, clk_ring} = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      $fwrite(stream_file, "%b %b\n", scan_in, observed);
      #(SHIFT_PERIOD / 2);
      {clk_core, clk_mon, clk_ring} = '1;
      #(SHIFT_PERIOD / 2);
    end

    $fclose(stream_file);
    $display("SCAN SHIFT: %0d cycles recorded in %s", cycles, stream);
    $finish;
  end

endmodule
