// Top-level smoke test of the core path: ring access, table load, one chirp at the pins
`timescale 1ns / 1ps

module tb_top_smoke;

  logic        clk_core = 1'b0;
  logic        clk_mon = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_mon_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        trig_start = 1'b0;
  logic [2:0]  trig_profile = '0;
  logic        mark_start;
  logic [79:0] dac_i;
  logic [79:0] dac_q;
  logic [15:0] bias_word0;
  logic [15:0] bias_word1;
  logic [15:0] bias_word2;
  logic        bias_strobe;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] scan_out;

  always #0.338983 clk_core = ~clk_core;
  always #1.25 clk_mon = ~clk_mon;
  always #2.5 clk_ring = ~clk_ring;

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
    .mon_adc        (12'd2048),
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

  int errors = 0;
  int edge_n = 0;

  always @(posedge clk_core) begin
    edge_n++;
  end

  task automatic fail(input string msg);
    errors++;
    $display("ERROR at %0t: %s", $time, msg);
  endtask

  // ring host
  logic [7:0] out_q[$];

  always @(negedge clk_ring) begin
    if (ring_out_frame) begin
      out_q.push_back(ring_out_data);
    end
  end

  task automatic frame(input logic [3:0] command, input logic [15:0] addr, input logic [31:0] data,
                       output logic [7:0] status, output logic [31:0] rdata);
    logic [7:0] bytes[8];
    bytes[0] = {command, 4'd1};
    bytes[1] = addr[7:0];
    bytes[2] = addr[15:8];
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    bytes[7] = 8'h00;
    out_q.delete();
    for (int i = 0; i < 8; i++) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
    repeat (3) @(negedge clk_ring);
    if (out_q.size() != 8) begin
      fail($sformatf("frame to %04h came back with %0d bytes", addr, out_q.size()));
      status = 8'hFF;
      rdata  = '0;
    end else begin
      status = out_q[7];
      rdata  = {out_q[6], out_q[5], out_q[4], out_q[3]};
    end
  endtask

  task automatic split(input logic [3:0] command, input logic [15:0] addr, input logic [31:0] data,
                       output logic [7:0] status, output logic [31:0] rdata);
    int tries = 0;
    do begin
      frame(command, addr, data, status, rdata);
      tries++;
    end while (status == 8'h02 && tries < 50);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] rdata;
    frame(4'h1, addr, data, status, rdata);
    if (status != 8'h01) begin
      fail($sformatf("write %04h: status %02h", addr, status));
    end
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [7:0]  status;
    logic [31:0] rdata;
    split(4'h2, addr, 32'd0, status, rdata);
    if (status != 8'h03 || rdata != expected) begin
      fail($sformatf("read %04h: status %02h data %08h, expected %08h", addr, status, rdata, expected));
    end
  endtask

  task automatic table_write(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] rdata;
    split(4'h3, addr, data, status, rdata);
    if (status != 8'h03) begin
      fail($sformatf("table write %04h: status %02h", addr, status));
    end
  endtask

  // pin log, sampled after each core edge
  int mark_edges[$];
  int dac_first = -1;
  int dac_last = -1;
  int dac_bad = 0;

  always @(negedge clk_core) begin
    if (mark_start) begin
      mark_edges.push_back(edge_n);
    end
    if (dac_i != '0 || dac_q != '0) begin
      if (dac_first < 0) begin
        dac_first = edge_n;
      end
      dac_last = edge_n;
      for (int k = 0; k < 8; k++) begin
        if (dac_i[10*k +: 10] != 10'd128 || dac_q[10*k +: 10] != 10'd128) begin
          dac_bad++;
        end
      end
    end
  end

  initial begin
    logic [7:0]  status;
    logic [31:0] rdata;
    int          e0;

    #40;
    rst_core_n = 1'b1;
    rst_mon_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    // wait for both links
    do begin
      frame(4'h2, 16'h0002, 32'd0, status, rdata);
    end while (rdata[1:0] != 2'b11);
    frame(4'h2, 16'h0000, 32'd0, status, rdata);
    if (status != 8'h01 || rdata != 32'h0008_014C) begin
      fail($sformatf("ID: status %02h data %08h", status, rdata));
    end

    // core registers through the link
    read_check(16'h1100, 32'h0000_8000);
    write(16'h1100, 32'h0000_FFFF);
    read_check(16'h1100, 32'h0000_FFFF);
    write(16'h1100, 32'h0000_8000);

    // profile 2: one segment of 64 samples at phase 0 and no sweep
    write(16'h1044, 32'h0000_FFFF);
    write(16'h1045, 32'h0000_0001);
    write(16'h104A, 32'h0000_0040);
    read_check(16'h104A, 32'h0000_0040);

    // quarter-sine entries 0 and 255, arcsine entries 0x7F and 0x80 of both arms
    table_write(16'h4000, 32'h0000_4000);
    table_write(16'h40FF, 32'h0000_4000);
    table_write(16'h417F, 32'h0000_1000);
    table_write(16'h4180, 32'h0000_1000);
    table_write(16'h427F, 32'h0000_1000);
    table_write(16'h4280, 32'h0000_1000);
    read_check(16'h4000 + 16'(256 * 22) + 16'h7F, 32'h0000_1000);
    read_check(16'h4000 + 16'(256 * 31) + 16'h80, 32'h0000_1000);
    read_check(16'h4000 + 16'(256 * 1) + 16'hFF, 32'h0000_4000);

    // one chirp: marker and first word at edge 19, eight cycles of words
    @(negedge clk_core);
    trig_start   = 1'b1;
    trig_profile = 3'd2;
    e0 = edge_n + 1;
    @(negedge clk_core);
    trig_start = 1'b0;
    repeat (60) @(negedge clk_core);
    if (mark_edges.size() != 1 || mark_edges[0] != e0 + 19) begin
      fail($sformatf("mark_start at %p, expected edge %0d", mark_edges, e0 + 19));
    end
    if (dac_first != e0 + 19 || dac_last != e0 + 26 || dac_bad != 0) begin
      fail($sformatf("DAC words from edge %0d to %0d with %0d bad, expected %0d to %0d",
                     dac_first, dac_last, dac_bad, e0 + 19, e0 + 26));
    end
    read_check(16'h1106, 32'd1);
    read_check(16'h1105, 32'd0);
    $display("trigger at edge %0d, marker at %p, DAC words from %0d to %0d", e0, mark_edges, dac_first,
             dac_last);

    if (errors == 0) begin
      $display("TOP SMOKE PASS");
    end else begin
      $display("TOP SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TOP SMOKE FAIL (watchdog)");
    $finish;
  end

endmodule
