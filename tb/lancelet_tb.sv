// Lancelet-DDS self-checking top-level testbench
`timescale 1ns/1ps

module lancelet_tb;

  import lancelet_tb_pkg::*;

  localparam int FULL_CODE_I = 511;
  localparam int FULL_CODE_Q = 480;

  // Ports
  logic        clk_core;
  logic        rst_core_n;
  logic        trig_start;
  logic [2:0]  trig_profile;
  logic        mark_start;
  logic [DAC_BITS-1:0] dac_i;
  logic [DAC_BITS-1:0] dac_q;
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

  lancelet_tb_dac dac (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .trig_start   (trig_start),
    .trig_profile (trig_profile),
    .mark_start   (mark_start),
    .dac_i        (dac_i),
    .dac_q        (dac_q)
  );

  lancelet_tb_ring ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .in_data   (ring_in_data),
    .in_frame  (ring_in_frame),
    .out_data  (ring_out_data),
    .out_frame (ring_out_frame)
  );

  lancelet_tb_monitor monitor (
    .clk     (clk_mon),
    .rst_n   (rst_mon_n),
    .bias0   (bias_word0),
    .bias1   (bias_word1),
    .bias2   (bias_word2),
    .strobe  (bias_strobe),
    .field_i (dac_i[9:0]),
    .field_q (dac_q[9:0]),
    .adc     (mon_adc)
  );

  // Clocks, free-running and asynchronous to each other
  real core_half = 0.338983;
  real mon_half = 1.25;
  real ring_half = 2.5;
  bit  core_run = 1'b1;
  bit  mon_run = 1'b1;

  initial begin
    clk_core = 1'b0;
    #0.05;
    forever begin
      if (!core_run) wait (core_run);
      #(core_half) clk_core = 1'b1;
      #(core_half) clk_core = 1'b0;
    end
  end

  initial begin
    clk_mon = 1'b0;
    #0.31;
    forever begin
      if (!mon_run) wait (mon_run);
      #(mon_half) clk_mon = 1'b1;
      #(mon_half) clk_mon = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #1.07;
    forever begin
      #(ring_half) clk_ring = 1'b1;
      #(ring_half) clk_ring = 1'b0;
    end
  end

  string   test;
  realtime core_rise;
  realtime mon_rise;
  bit [31:0] mon_register [16];

  // Ring access helpers

  function automatic void monitor_registers_reset();
    for (int i = 0; i < 16; i++) mon_register[i] = 32'h0;
    mon_register[4] = DITHER_PERIOD_RESET;
    mon_register[6] = LOOP_GAIN_RESET;
    mon_register[8] = 32'h8000;
    mon_register[9] = 32'h8000;
    mon_register[10] = 32'h8000;
  endfunction

  function automatic void note_write(bit [15:0] address, bit [31:0] data);
    if (address >= 16'h1000 && address < 16'h2000) dac.register_write(address, data);
    if (address >= 16'h2000 && address < 16'h2010) begin
      case (address)
        A_LOOP_CONTROL: mon_register[0] = data & 32'h77;
        A_DITHER_PERIOD, A_DITHER_PERIOD - 1, A_DITHER_PERIOD - 2, A_DITHER_PERIOD - 3:
          mon_register[address - 16'h2000] = (address == A_DITHER_PERIOD) ? (data & 32'hFFFF) : (data & 32'hFFF);
        A_REFERENCE_DELAY: mon_register[5] = data & 32'hFF;
        A_LOOP_GAIN: mon_register[6] = data & 32'h1F1F;
        A_BIAS0, A_BIAS0 + 1, A_BIAS0 + 2: mon_register[address - 16'h2000] = data & 32'hFFFF;
        A_TRACE_CONTROL: mon_register[12] = data & 32'h5;
        default: ;
      endcase
    end
  endfunction

  // Ring requests are served by one process, so the callers stay small

  typedef enum int {
    R_ACCESS, R_SPLIT, R_WRITE, R_READ, R_EXPECT, R_FRAME, R_TABLE, R_EXPECT_TABLE, R_TRACE, R_TRACE_WORD, R_LINKS
  } request_t;

  request_t   request_kind;
  bit         request_pending;
  bit [3:0]   request_command;
  bit [3:0]   request_block;
  bit [15:0]  request_address;
  bit [31:0]  request_data;
  bit [31:0]  request_mask;
  bit [7:0]   request_expected;
  int         request_count;
  int         request_a;
  int         request_b;
  int         request_c;
  string      request_text;
  bit [7:0]   reply_first;
  bit [7:0]   reply_status;
  bit [31:0]  reply_data;
  bit [63:0]  reply_word;

  task automatic request(input request_t kind);
    request_kind = kind;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic do_read(input bit [15:0] address, output bit [31:0] data);
    bit [7:0] first;
    bit [7:0] status;
    if (address < 16'h1000) begin
      ring.access(CMD_READ, 4'(RING_ID), address, 32'h0, status, data);
      if (status != ST_OK)
        fail($sformatf("read 0x%04h returned %s, expected ok", address, status_name(status)));
    end else begin
      ring.split(CMD_READ, address, 32'h0, 64, first, status, data);
      if (first != ST_PENDING)
        fail($sformatf("read 0x%04h: first frame returned %s, expected pending", address, status_name(first)));
      if (status != ST_DONE)
        fail($sformatf("read 0x%04h ended %s, expected done", address, status_name(status)));
    end
  endtask

  task automatic do_table_write(input int table_class, input int entry, input bit [31:0] word,
                                output bit [7:0] status);
    bit [7:0] first;
    bit [31:0] returned;
    ring.split(CMD_TABLE, A_TABLE + 16'(256 * table_class + entry), word, 64, first, status, returned);
    if (first != ST_PENDING)
      fail($sformatf("table write class %0d entry %0d: first frame %s, expected pending", table_class, entry,
                     status_name(first)));
    if (status == ST_DONE) begin
      case (table_class)
        0: dac.sine_table[entry] = word;
        1: begin
          dac.arcsine_table[0][entry] = word;
          dac.arcsine_loaded[0][entry] = 1'b1;
        end
        default: begin
          dac.arcsine_table[1][entry] = word;
          dac.arcsine_loaded[1][entry] = 1'b1;
        end
      endcase
    end
  endtask

  function automatic bit [31:0] table_expected(int macro, int entry);
    case (macro % 4)
      0, 1: return dac.sine_table[entry];
      2: return dac.arcsine_table[0][entry];
      default: return dac.arcsine_table[1][entry];
    endcase
  endfunction

  task automatic do_trace_read(input int buffer, input int word, input int half, output bit [7:0] status,
                               output bit [31:0] data);
    bit [7:0] first;
    ring.split(CMD_TRACE, A_TRACE + 16'(512 * buffer + 2 * word + half), 32'h0, 64, first, status, data);
    if (first != ST_PENDING)
      fail($sformatf("trace read buffer %0d word %0d: first frame %s, expected pending", buffer, word,
                     status_name(first)));
  endtask

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      case (request_kind)
        R_ACCESS:
          ring.access(request_command, request_block, request_address, request_data, reply_status, reply_data);
        R_SPLIT:
          ring.split(request_command, request_address, request_data, request_count, reply_first, reply_status,
                     reply_data);
        R_WRITE: begin
          ring.access(CMD_WRITE, 4'(RING_ID), request_address, request_data, reply_status, reply_data);
          if (reply_status != request_expected)
            fail($sformatf("write 0x%04h = 0x%08h returned %s, expected %s", request_address, request_data,
                           status_name(reply_status), status_name(request_expected)));
          if (reply_status == ST_OK) note_write(request_address, request_data);
        end
        R_READ:
          do_read(request_address, reply_data);
        R_EXPECT: begin
          do_read(request_address, reply_data);
          if ((reply_data & request_mask) != (request_data & request_mask))
            fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", request_address,
                           reply_data, request_data, request_mask));
        end
        R_FRAME: begin
          ring.access(request_command, 4'(RING_ID), request_address, request_data, reply_status, reply_data);
          if (reply_status != request_expected)
            fail($sformatf("%s: command %0h address 0x%04h returned %s, expected %s", request_text,
                           request_command, request_address, status_name(reply_status),
                           status_name(request_expected)));
        end
        R_TABLE: begin
          do_table_write(request_a, request_b, request_data, reply_status);
          if (request_expected != 8'h00 && reply_status != request_expected)
            fail($sformatf("table write class %0d entry %0d ended %s, expected %s", request_a, request_b,
                           status_name(reply_status), status_name(request_expected)));
        end
        R_EXPECT_TABLE: begin
          ring.split(CMD_READ, A_TABLE + 16'(256 * request_a + request_b), 32'h0, 64, reply_first, reply_status,
                     reply_data);
          if (reply_first != ST_PENDING || reply_status != ST_DONE)
            fail($sformatf("table read macro %0d entry %0d: %s then %s, expected pending then done", request_a,
                           request_b, status_name(reply_first), status_name(reply_status)));
          if (reply_data != table_expected(request_a, request_b))
            fail($sformatf("table read macro %0d (lane %0d class %0d) entry %0d is 0x%08h, expected 0x%08h",
                           request_a, request_a / 4, request_a % 4, request_b, reply_data,
                           table_expected(request_a, request_b)));
        end
        R_TRACE:
          do_trace_read(request_a, request_b, request_c, reply_status, reply_data);
        R_TRACE_WORD: begin
          do_trace_read(request_a, request_b, 0, reply_status, reply_word[31:0]);
          if (reply_status != ST_DONE)
            fail($sformatf("trace read buffer %0d word %0d ended %s", request_a, request_b,
                           status_name(reply_status)));
          do_trace_read(request_a, request_b, 1, reply_status, reply_word[63:32]);
          if (reply_status != ST_DONE)
            fail($sformatf("trace read buffer %0d word %0d ended %s", request_a, request_b,
                           status_name(reply_status)));
        end
        R_LINKS: begin
          reply_data = 32'h0;
          for (int k = 0; k < 40 && reply_data[1:0] != 2'b11; k++) do_read(A_LINK_STATUS, reply_data);
          if (reply_data[1:0] != 2'b11) fail($sformatf("links not ready, LINK_STATUS 0x%08h", reply_data));
        end
        default: ;
      endcase
      request_pending = 1'b0;
    end
  end

  task automatic frame(input bit [3:0] command, input bit [3:0] block, input bit [15:0] address,
                       input bit [31:0] data, output bit [7:0] status, output bit [31:0] read_data);
    request_command = command;
    request_block = block;
    request_address = address;
    request_data = data;
    request(R_ACCESS);
    status = reply_status;
    read_data = reply_data;
  endtask

  task automatic split_access(input bit [3:0] command, input bit [15:0] address, input bit [31:0] data,
                              input int max_frames, output bit [7:0] first, output bit [7:0] status,
                              output bit [31:0] read_data);
    request_command = command;
    request_address = address;
    request_data = data;
    request_count = max_frames;
    request(R_SPLIT);
    first = reply_first;
    status = reply_status;
    read_data = reply_data;
  endtask

  task automatic write_reg(input bit [15:0] address, input bit [31:0] data, input bit [7:0] expected = ST_OK);
    request_address = address;
    request_data = data;
    request_expected = expected;
    request(R_WRITE);
  endtask

  task automatic read_reg(input bit [15:0] address, output bit [31:0] data);
    request_address = address;
    request(R_READ);
    data = reply_data;
  endtask

  task automatic expect_reg(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
    request_address = address;
    request_data = expected;
    request_mask = mask;
    request(R_EXPECT);
  endtask

  task automatic expect_frame(input bit [3:0] command, input bit [15:0] address, input bit [31:0] data,
                              input bit [7:0] expected, input string what);
    request_command = command;
    request_address = address;
    request_data = data;
    request_expected = expected;
    request_text = what;
    request(R_FRAME);
  endtask

  task automatic expect_core_register(input bit [15:0] address);
    expect_reg(address, dac.register_value(address));
  endtask

  task automatic expect_monitor_register(input bit [15:0] address);
    expect_reg(address, mon_register[address - 16'h2000]);
  endtask

  // Earlier posted writes of a link have taken effect once a later read is done
  task automatic core_settle();
    bit [31:0] data;
    read_reg(A_GAIN_I, data);
  endtask

  task automatic monitor_settle();
    bit [31:0] data;
    read_reg(A_LOOP_CONTROL, data);
  endtask

  task automatic wait_links();
    request(R_LINKS);
  endtask

  task automatic table_write(input int table_class, input int entry, input bit [31:0] word,
                             output bit [7:0] status);
    request_a = table_class;
    request_b = entry;
    request_data = word;
    request_expected = 8'h00;
    request(R_TABLE);
    status = reply_status;
  endtask

  task automatic table_write_done(input int table_class, input int entry, input bit [31:0] word);
    request_a = table_class;
    request_b = entry;
    request_data = word;
    request_expected = ST_DONE;
    request(R_TABLE);
  endtask

  task automatic expect_table(input int macro, input int entry);
    request_a = macro;
    request_b = entry;
    request(R_EXPECT_TABLE);
  endtask

  task automatic load_tables();
    for (int e = 0; e < 256; e++) begin
      table_write_done(0, e, sine_word(e));
      table_write_done(1, e, arcsine_word(e, FULL_CODE_I));
      table_write_done(2, e, arcsine_word(e, FULL_CODE_Q));
    end
  endtask

  // Chirps of zero amplitude and phase read two quarter-wave entries and the arcsine entries of the offsets
  task automatic load_flat_entries();
    table_write_done(0, 0, sine_word(0));
    table_write_done(0, 255, sine_word(255));
    table_write_done(1, 0, arcsine_word(0, FULL_CODE_I));
    table_write_done(1, 32, arcsine_word(32, FULL_CODE_I));
    table_write_done(2, 0, arcsine_word(0, FULL_CODE_Q));
    table_write_done(2, 16, arcsine_word(16, FULL_CODE_Q));
  endtask

  task automatic flat_offsets();
    write_reg(A_OFFSET_I, 32'h0000_1000);
    write_reg(A_OFFSET_Q, 32'hFFFF_F800);
  endtask

  task automatic trace_read(input int buffer, input int word, input int half, output bit [7:0] status,
                            output bit [31:0] data);
    request_a = buffer;
    request_b = word;
    request_c = half;
    request(R_TRACE);
    status = reply_status;
    data = reply_data;
  endtask

  task automatic trace_word(input int buffer, input int word, output bit [63:0] value);
    request_a = buffer;
    request_b = word;
    request(R_TRACE_WORD);
    value = reply_word;
  endtask

  task automatic write_profile(input int p, input profile_t profile);
    bit [15:0] base;
    int used;
    base = A_PROFILE + 16'(32 * p);
    write_reg(base + P_F0_LO, profile.f0[31:0]);
    write_reg(base + P_F0_HI, {24'h0, profile.f0[39:32]});
    write_reg(base + P_P0_LO, profile.p0[31:0]);
    write_reg(base + P_P0_HI, {24'h0, profile.p0[39:32]});
    write_reg(base + P_AMPLITUDE, {16'h0, profile.amplitude});
    used = (profile.segments >= 1 && profile.segments <= 4) ? int'(profile.segments) : 4;
    for (int j = 0; j < used; j++) begin
      write_reg(base + 16'(P_SLOPE_LO + 4 * j), profile.slope[j][31:0]);
      write_reg(base + 16'(P_SLOPE_HI + 4 * j), {24'h0, profile.slope[j][39:32]});
      write_reg(base + 16'(P_LENGTH + 4 * j), {8'h0, profile.length[j]});
    end
    write_reg(base + P_SEGMENTS, {29'h0, profile.segments});
  endtask

  // Next frame's byte 0 is captured at the first ring edge 16 ring periods after a reset pin rose
  task automatic ring_after_rise(input realtime rise);
    realtime target;
    bit first;
    target = rise + 16.0 * 2.0 * ring_half;
    first = 1'b1;
    forever begin
      @(negedge clk_ring);
      if ($realtime + ring_half >= target - 0.001) break;
      first = 1'b0;
    end
    if (first && $realtime - ring_half >= target - 0.001)
      fail("bench: first accepted ring cycle after the reset already passed");
    ring.align_now();
  endtask

  task automatic sync_ring();
    @(negedge clk_ring);
    ring.align_now();
  endtask

  // Loops off, three dithers on fixed words, checked cycle by cycle
  task automatic start_dither();
    monitor.dither_check = 1'b0;
    write_reg(A_BIAS0, 32'h7000);
    write_reg(A_BIAS0 + 1, 32'h8800);
    write_reg(A_BIAS0 + 2, 32'h9000);
    write_reg(A_DITHER_AMPLITUDE0, 300);
    write_reg(A_DITHER_AMPLITUDE0 + 1, 400);
    write_reg(A_DITHER_AMPLITUDE0 + 2, 500);
    monitor_settle();
    monitor.period_log[0] = int'(mon_register[4][3:0]);
    monitor.period_log[1] = int'(mon_register[4][7:4]);
    monitor.period_log[2] = int'(mon_register[4][11:8]);
    monitor.sync_phase(2);
    for (int i = 0; i < 3; i++) begin
      monitor.dither_base[i] = int'(mon_register[8 + i]);
      monitor.dither_amplitude[i] = int'(mon_register[1 + i]);
    end
    monitor.dither_check = 1'b1;
  endtask

  task automatic check_reset_flags_cleared(input bit [2:0] expected);
    expect_reg(A_RESET_FLAGS, {29'h0, expected});
    write_reg(A_RESET_FLAGS, {29'h0, expected});
    expect_reg(A_RESET_FLAGS, 32'h0);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_mon_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    monitor_registers_reset();
    repeat (8) @(negedge clk_ring);
    dac.check_on = 1'b1;
    monitor.check_on = 1'b1;
    ring.check_on = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_rise = $realtime;
      end
      begin
        @(negedge clk_mon);
        rst_mon_n = 1'b1;
        mon_rise = $realtime;
      end
    join
    wait_links();
    check_reset_flags_cleared(3'b111);
    expect_reg(A_ID, ID_VALUE);
  endtask

  // Resets of one domain, asserted and released between its own clock edges

  task automatic core_reset_begin();
    @(negedge clk_core);
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_end(output longint release_edge);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_rise = $realtime;
    release_edge = dac.cycle + 1;
  endtask

  task automatic mon_reset_pulse(input int cycles);
    @(negedge clk_mon);
    rst_mon_n = 1'b0;
    repeat (cycles) @(negedge clk_mon);
    rst_mon_n = 1'b1;
    mon_rise = $realtime;
    monitor_registers_reset();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);
    ring.align_now();
  endtask

  task automatic trigger_next(input int p);
    longint at;
    at = dac.next_free;
    if (at < dac.cycle + 2) at = dac.cycle + 2;
    dac.trigger_at(at, p);
  endtask

  // Link resets during register traffic

  localparam int CORE_LINK = 0;
  localparam int MONITOR_LINK = 1;
  localparam int RING_RESET = 2;

  typedef struct {
    int        link;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] earlier;
    bit [7:0]  status;
    realtime   last_byte;
  } posted_t;

  posted_t   posted [$];
  bit [15:0] watched [$];
  bit        resets_started;
  bit        resets_done;
  realtime   reset_first_fall;
  realtime   reset_last_fall;
  realtime   reset_rise;
  realtime   ring_first_frame;
  int        traffic_count [string];

  function automatic bit [31:0] model_value(bit [15:0] address);
    if (address >= 16'h2000) return mon_register[address - 16'h2000];
    return dac.register_value(address);
  endfunction

  function automatic bit [15:0] traffic_address(int link, int index);
    bit [15:0] monitor_list [8];
    bit [15:0] profile_offset [6];
    monitor_list = '{A_LOOP_CONTROL, A_DITHER_AMPLITUDE0, A_DITHER_AMPLITUDE0 + 16'd1, A_DITHER_AMPLITUDE0 + 16'd2,
                     A_DITHER_PERIOD, A_BIAS0, A_BIAS0 + 16'd1, A_BIAS0 + 16'd2};
    profile_offset = '{P_F0_LO, P_P0_LO, P_SLOPE_LO, P_SLOPE_LO + 16'd4, P_SLOPE_LO + 16'd8, P_SLOPE_LO + 16'd12};
    if (link == MONITOR_LINK) return monitor_list[index % 8];
    return A_PROFILE + 16'(32 * ((index / 6) % 8)) + profile_offset[index % 6];
  endfunction

  // Values that differ from every reset value and read back as written
  function automatic bit [31:0] traffic_data(bit [15:0] address, int round, int index);
    if (address == A_LOOP_CONTROL) return 32'(16 << ((round + index) % 3));
    if (address >= A_DITHER_AMPLITUDE0 && address < A_DITHER_PERIOD) return 32'(12'h100 + 12'(16 * round + index));
    if (address == A_DITHER_PERIOD) return {16'h0, 4'(1 + (round + index) % 7), 12'h532};
    if (address >= A_BIAS0 && address < A_BIAS0 + 16'd3) return 32'(16'h9000 + 16'(16 * round + index));
    return {8'hA5, 8'(round), 8'(index), 8'h3C};
  endfunction

  // Posted writes to one link, or to both in turn for a ring reset, until the resets call them off
  task automatic register_traffic(input int link, input int round, input int limit);
    bit [31:0] returned;
    int index;
    posted.delete();
    index = 0;
    while (index < limit) begin
      posted_t item;
      if (link == RING_RESET && resets_started) break;
      if (link != RING_RESET && resets_done && $realtime + 16.0 * ring_half > reset_rise) break;
      item.link = (link == RING_RESET) ? index % 2 : link;
      item.address = traffic_address(item.link, 5 * round + ((link == RING_RESET) ? index / 2 : index));
      item.data = traffic_data(item.address, round, index);
      item.earlier = model_value(item.address);
      ring.access(CMD_WRITE, 4'(RING_ID), item.address, item.data, item.status, returned);
      item.last_byte = ring.byte0_time + 15.0 * ring_half;
      traffic_count[status_name(item.status)]++;
      posted.push_back(item);
      index++;
    end
  endtask

  // Two pulses on one reset pin, low for first_ns, high for gap_ns and low for second_ns. The core's
  // pulses follow its own negative edges, the others start 0.4 ns after one, so no pin moves on an edge
  // of the clock that samples it.
  task automatic reset_twice(input int link, input int lead, input real first_ns, input real gap_ns,
                             input real second_ns);
    int cycles [3];
    repeat (lead) @(negedge clk_ring);
    case (link)
      CORE_LINK: begin
        cycles[0] = $rtoi(first_ns / (2.0 * core_half) + 0.5);
        cycles[1] = $rtoi(gap_ns / (2.0 * core_half) + 0.5);
        cycles[2] = $rtoi(second_ns / (2.0 * core_half) + 0.5);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        reset_first_fall = $realtime;
        resets_started = 1'b1;
        repeat (cycles[0]) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (cycles[1]) @(negedge clk_core);
        rst_core_n = 1'b0;
        reset_last_fall = $realtime;
        repeat (cycles[2]) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_rise = $realtime;
      end
      MONITOR_LINK: begin
        @(negedge clk_mon);
        #0.4;
        rst_mon_n = 1'b0;
        reset_first_fall = $realtime;
        resets_started = 1'b1;
        #(first_ns);
        rst_mon_n = 1'b1;
        #(gap_ns);
        rst_mon_n = 1'b0;
        reset_last_fall = $realtime;
        #(second_ns);
        rst_mon_n = 1'b1;
        mon_rise = $realtime;
        monitor_registers_reset();
      end
      default: begin
        @(negedge clk_ring);
        #0.4;
        rst_ring_n = 1'b0;
        reset_first_fall = $realtime;
        resets_started = 1'b1;
        #(first_ns);
        rst_ring_n = 1'b1;
        #(gap_ns);
        rst_ring_n = 1'b0;
        reset_last_fall = $realtime;
        #(second_ns);
        rst_ring_n = 1'b1;
      end
    endcase
    reset_rise = $realtime;
    resets_done = 1'b1;

    // The first ring edge that samples the pin high is R, and byte 0 at R + 3 is the first acted on
    if (link == RING_RESET) begin
      @(posedge clk_ring);
      repeat (3) @(negedge clk_ring);
      ring_first_frame = $realtime;
    end
  endtask

  // Registers of earlier cases hold what the model says
  task automatic check_watched();
    foreach (watched[k]) begin
      bit listed;
      listed = 1'b0;
      foreach (posted[j]) if (posted[j].address == watched[k]) listed = 1'b1;
      if (!listed) expect_reg(watched[k], model_value(watched[k]));
    end
  endtask

  // Traffic registers get new values, which must still be there after a pause
  task automatic rewrite_traffic(input int round);
    foreach (posted[k]) write_reg(posted[k].address, traffic_data(posted[k].address, round + 64, k));
    foreach (posted[k]) expect_reg(posted[k].address, model_value(posted[k].address));
    repeat (40) @(negedge clk_ring);
    foreach (posted[k]) expect_reg(posted[k].address, model_value(posted[k].address));
    watched.delete();
    foreach (posted[k]) watched.push_back(posted[k].address);
  endtask

  function automatic void report_traffic(string run);
    int other;
    other = 0;
    foreach (traffic_count[name]) if (name != "ok" && name != "busy" && name != "taken") other += traffic_count[name];
    $display("%s: posted writes across link resets answered %0d ok, %0d busy and %0d cut, %0d of them taken", run,
             traffic_count["ok"], traffic_count["busy"], other, traffic_count["taken"]);
    traffic_count.delete();
  endfunction

  // Two resets of the core or monitor domain a few ns apart, with posted writes running and a split read
  // outstanding on the link
  task automatic domain_reset_twice(input int link, input int round, input real first_ns, input real gap_ns,
                                    input real second_ns);
    bit [15:0] read_address;
    bit [15:0] probe_address;
    bit [31:0] data;
    string     where;
    where = $sformatf("%s reset %0d (low %0.1f ns, high %0.1f ns, low %0.1f ns)",
                      (link == CORE_LINK) ? "core" : "monitor", round, first_ns, gap_ns, second_ns);
    read_address = (link == CORE_LINK) ? A_GAIN_Q : A_LOOP_GAIN;
    probe_address = (link == CORE_LINK) ? A_GAIN_I : A_REFERENCE_DELAY;
    write_reg(read_address, (link == CORE_LINK) ? 32'h1000 + 32'(round) : 32'h0300 + 32'(round));
    if (round % 2 == 1) expect_reg(read_address, model_value(read_address));
    expect_frame(CMD_READ, read_address, 32'h0, ST_PENDING, {where, ": split read before the resets"});

    sync_ring();
    resets_started = 1'b0;
    resets_done = 1'b0;
    fork
      reset_twice(link, 11 + (3 * round) % 11, first_ns, gap_ns, second_ns);
      register_traffic(link, round, (link == CORE_LINK) ? 24 : 8);
    join

    // First accepted ring cycle, then the read that the resets cancelled
    ring_after_rise(reset_rise);
    write_reg(probe_address, 32'h0000_0011 + 32'(round));
    expect_frame(CMD_READ, read_address, 32'h0, ST_ABORTED, {where, ": split read across the resets"});
    expect_reg(read_address, model_value(read_address));
    expect_reg(probe_address, model_value(probe_address));

    // A write may take effect only when it was answered ok after the last reset began
    foreach (posted[k]) begin
      read_reg(posted[k].address, data);
      if (data == posted[k].data) begin
        if (posted[k].status != ST_OK)
          fail($sformatf("%s: write 0x%04h = 0x%08h answered %s took effect", where, posted[k].address,
                         posted[k].data, status_name(posted[k].status)));
        else if (posted[k].last_byte < reset_last_fall)
          fail($sformatf("%s: write 0x%04h = 0x%08h, whose frame ended %0.1f ns before the last reset, took effect after it",
                         where, posted[k].address, posted[k].data, reset_last_fall - posted[k].last_byte));
        note_write(posted[k].address, data);
        traffic_count["taken"]++;
      end else if (data != model_value(posted[k].address)) begin
        fail($sformatf("%s: register 0x%04h reads 0x%08h, expected its reset value 0x%08h or the write 0x%08h",
                       where, posted[k].address, data, model_value(posted[k].address), posted[k].data));
      end
    end
    check_watched();
    rewrite_traffic(round);
    check_reset_flags_cleared((link == CORE_LINK) ? 3'b001 : 3'b010);
  endtask

  // Two ring resets a few ns apart while posted writes run on both links, each with a split read outstanding
  task automatic ring_reset_twice(input int round, input real first_ns, input real gap_ns, input real second_ns);
    bit [31:0] data;
    bit [7:0]  first;
    bit [7:0]  status;
    bit        lost [2];
    string     where;
    where = $sformatf("ring reset %0d (low %0.1f ns, high %0.1f ns, low %0.1f ns)", round, first_ns, gap_ns,
                      second_ns);
    write_reg(A_GAIN_Q, 32'h2000 + 32'(round));
    write_reg(A_LOOP_GAIN, 32'h0400 + 32'(round));
    if (round % 2 == 1) begin
      expect_reg(A_GAIN_Q, model_value(A_GAIN_Q));
      expect_reg(A_LOOP_GAIN, model_value(A_LOOP_GAIN));
    end
    expect_frame(CMD_READ, A_GAIN_Q, 32'h0, ST_PENDING, {where, ": core read before the resets"});
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_PENDING, {where, ": monitor read before the resets"});

    sync_ring();
    ring.quiet = 1'b1;
    resets_started = 1'b0;
    resets_done = 1'b0;
    fork
      reset_twice(RING_RESET, 3 + (5 * round) % 19, first_ns, gap_ns, second_ns);
      register_traffic(RING_RESET, round, 16);
    join
    ring.quiet = 1'b0;

    // Byte 0 at R + 3
    if ($realtime == ring_first_frame) begin
      ring.align_now();
      write_reg(A_SCRATCH, 32'h5C00_0000 + 32'(round));
    end else begin
      fail($sformatf("%s: the traffic ran past R + 3", where));
    end

    // Byte 0 at R + 16 reaches the core, and the monitor right after it
    repeat (3) @(negedge clk_ring);
    ring.align_now();
    if ($realtime != ring_first_frame + 13.0 * 2.0 * ring_half)
      fail($sformatf("%s: the write to the core does not start at R + 16", where));
    write_reg(A_GAIN_I, 32'h0000_0E00 + 32'(round));
    write_reg(A_REFERENCE_DELAY, 32'h0000_0060 + 32'(round));
    expect_reg(A_SCRATCH, 32'h5C00_0000 + 32'(round));
    expect_reg(A_GAIN_I, model_value(A_GAIN_I));
    expect_reg(A_REFERENCE_DELAY, model_value(A_REFERENCE_DELAY));

    // The outstanding reads were forgotten, so the same frames start anew, and no late answer shows
    split_access(CMD_READ, A_GAIN_Q, 32'h0, 16, first, status, data);
    if (first != ST_PENDING || status != ST_DONE || data != model_value(A_GAIN_Q))
      fail($sformatf("%s: core read repeated after the resets gave %s then %s 0x%08h, expected pending then done 0x%08h",
                     where, status_name(first), status_name(status), data, model_value(A_GAIN_Q)));
    split_access(CMD_READ, A_LOOP_GAIN, 32'h0, 16, first, status, data);
    if (first != ST_PENDING || status != ST_DONE || data != model_value(A_LOOP_GAIN))
      fail($sformatf("%s: monitor read repeated after the resets gave %s then %s 0x%08h, expected pending then done 0x%08h",
                     where, status_name(first), status_name(status), data, model_value(A_LOOP_GAIN)));
    expect_reg(A_OFFSET_Q, model_value(A_OFFSET_Q));
    expect_reg(A_REFERENCE_DELAY, model_value(A_REFERENCE_DELAY));

    // Writes queued before the resets take effect in order or not at all. The ring sees its reset pin through
    // a synchronizer, so a frame whose byte 7 came more than three ring cycles into the reset has no effect.
    lost = '{1'b0, 1'b0};
    foreach (posted[k]) begin
      read_reg(posted[k].address, data);
      if (data == posted[k].data && data != posted[k].earlier) begin
        if (posted[k].status == ST_BUSY)
          fail($sformatf("%s: write 0x%04h = 0x%08h answered busy took effect", where, posted[k].address,
                         posted[k].data));
        if (posted[k].last_byte > reset_first_fall + 6.0 * ring_half)
          fail($sformatf("%s: write 0x%04h = 0x%08h, whose byte 7 came %0.1f ns into the reset, took effect", where,
                         posted[k].address, posted[k].data, posted[k].last_byte - reset_first_fall));
        if (lost[posted[k].link])
          fail($sformatf("%s: write 0x%04h = 0x%08h took effect after an earlier write of its link was lost", where,
                         posted[k].address, posted[k].data));
        note_write(posted[k].address, data);
        traffic_count["taken"]++;
      end else if (data == posted[k].earlier) begin
        if (posted[k].status == ST_OK) lost[posted[k].link] = 1'b1;
      end else begin
        fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h before the write or 0x%08h", where,
                       posted[k].address, data, posted[k].earlier, posted[k].data));
      end
    end
    check_watched();
    rewrite_traffic(round);
    check_reset_flags_cleared(3'b100);
  endtask

  // A ring reset that lands in the handshake of a short core or monitor reset, after posted writes and with
  // a split read outstanding
  task automatic ring_reset_in_handshake(input int link, input int round, input int ring_cycles);
    bit [15:0] read_address;
    bit [31:0] data;
    bit [7:0]  first;
    bit [7:0]  status;
    string     where;
    where = $sformatf("ring reset %0d ring cycles into a %s reset", ring_cycles,
                      (link == CORE_LINK) ? "core" : "monitor");
    read_address = (link == CORE_LINK) ? A_GAIN_Q : A_LOOP_GAIN;
    write_reg(read_address, (link == CORE_LINK) ? 32'h3000 + 32'(round) : 32'h0500 + 32'(round));
    if (round % 2 == 1) expect_reg(read_address, model_value(read_address));
    expect_frame(CMD_READ, read_address, 32'h0, ST_PENDING, {where, ": split read before the resets"});
    sync_ring();
    resets_started = 1'b0;
    resets_done = 1'b0;
    register_traffic(link, round, 3);

    fork
      begin
        if (link == CORE_LINK) begin
          @(negedge clk_core);
          rst_core_n = 1'b0;
          repeat (4) @(negedge clk_core);
          rst_core_n = 1'b1;
          core_rise = $realtime;
        end else begin
          @(negedge clk_mon);
          #0.4;
          rst_mon_n = 1'b0;
          #3.0;
          rst_mon_n = 1'b1;
          mon_rise = $realtime;
          monitor_registers_reset();
        end
      end
      begin
        #0.1;
        repeat (ring_cycles) @(negedge clk_ring);
        ring_reset_pulse(5);
        ring_first_frame = $realtime;
      end
    join

    // Byte 0 at R + 3 reaches the ring registers, and at R + 16 the link. The read was forgotten by the
    // ring reset, so the same frame starts it anew and it returns the reset value.
    write_reg(A_SCRATCH, 32'h3C00_0000 + 32'(round));
    repeat (3) @(negedge clk_ring);
    ring.align_now();
    if ($realtime != ring_first_frame + 13.0 * 2.0 * ring_half)
      fail($sformatf("%s: the repeated read does not start at R + 16", where));
    split_access(CMD_READ, read_address, 32'h0, 16, first, status, data);
    if (first != ST_PENDING || status != ST_DONE || data != model_value(read_address))
      fail($sformatf("%s: read repeated after the resets gave %s then %s 0x%08h, expected pending then done 0x%08h",
                     where, status_name(first), status_name(status), data, model_value(read_address)));
    foreach (posted[k]) begin
      read_reg(posted[k].address, data);
      if (data != model_value(posted[k].address))
        fail($sformatf("%s: register 0x%04h reads 0x%08h after the reset, expected 0x%08h", where,
                       posted[k].address, data, model_value(posted[k].address)));
    end
    check_watched();
    rewrite_traffic(round);
    check_reset_flags_cleared(3'b100);
  endtask

  // Profiles

  // The last segment is stretched to fill the last cycle, so that every cycle of a chirp carries LANES samples
  function automatic profile_t full_cycles(profile_t profile);
    int total;
    int last;
    total = 0;
    for (int j = 0; j < int'(profile.segments); j++) total += int'(profile.length[j]);
    last = int'(profile.segments) - 1;
    profile.length[last] += 24'((LANES - total % LANES) % LANES);
    return profile;
  endfunction

  function automatic profile_t workload_profile(int index);
    case (index)
      0: return make_profile(turns(0.013), 40'h12_3456_789A, 16'hFFFF, 1, turns(0.00031), 512);
      1: return make_profile(turns(-0.21), 40'hF0_0000_0000, 16'hC000, 2, turns(0.0007), 200, turns(-0.0011), 320);
      2: return make_profile(turns(0.37), 40'h00_0000_0001, 16'h8000, 3, turns(-0.002), 64, turns(0.0035), 100,
                             turns(0.00001), 116);
      3: return make_profile(turns(0.05), 40'h80_0000_0000, 16'h4000, 4, 40'h12_3456_789A, 16, 40'hED_CBA9_8766,
                             17, turns(0.004), 31, turns(-0.0002), 200);
      default: return make_profile(turns(0.499), 40'h3F_FFFF_FFFF, 16'hFFFF, 1, turns(-0.00005), 1024);
    endcase
  endfunction

  task automatic workload_gains();
    write_reg(A_GAIN_I, 32'h8000);
    write_reg(A_GAIN_Q, 32'h9000);
    write_reg(A_OFFSET_I, 32'h0400);
    write_reg(A_OFFSET_Q, 32'hFFFF_FD00);
    write_reg(A_IQ_SKEW, 32'h0123);
  endtask

  // Runs

  task automatic run_workload();
    int order [20] = '{0, 1, 2, 3, 4, 2, 0, 4, 1, 3, 0, 1, 2, 3, 4, 4, 3, 2, 1, 0};
    power_up();
    load_tables();
    for (int p = 0; p < 5; p++) write_profile(p, full_cycles(workload_profile(p)));
    workload_gains();
    core_settle();
    dac.samples_checked = 0;
    dac.cycles_checked = 0;
    $display("FIGURE chirps_start_ns %0.1f", $realtime);
    repeat (3) foreach (order[k]) trigger_next(order[k]);
    dac.wait_idle();
    $display("FIGURE chirps_end_ns %0.1f", $realtime);
    expect_reg(A_CHIRP_COUNT, 60);
    expect_reg(A_CORE_STATUS, 0);
    if (dac.cycles_checked == 0) fail("workload: no samples checked");
    if (dac.samples_checked % dac.cycles_checked == 0)
      $display("FIGURE samples_per_cycle %0d", dac.samples_checked / dac.cycles_checked);
    else
      $display("FIGURE samples_per_cycle %0.3f", real'(dac.samples_checked) / real'(dac.cycles_checked));
    $display("workload: %0d chirps, %0d samples per arm over %0d cycles", dac.chirps, dac.samples_checked,
             dac.cycles_checked);
  endtask

  task automatic run_boundary();
    profile_t profile [8];
    // Boundaries T of 16 33 50, 19 36 53, 22 39 64, 1000 2005, 23, 21 39 59, 16 32 48 and 4097, which
    // give every residue T mod LANES for any lane count from 4 to 10
    profile[0] = make_profile(turns(0.1), 40'h00_1234_5678, 16'hF000, 4, 40'h7F_0000_0001, 16, 40'h81_0000_0003,
                              17, 40'h00_0100_0000, 17, 40'hFF_FF00_0000, 30);
    profile[1] = make_profile(turns(-0.3), 40'hAB_CDEF_0123, 16'hFFFF, 4, 40'h01_2345_6789, 19, 40'hFE_DCBA_9877,
                              17, 40'h3C_0000_0000, 17, 40'h00_0000_0001, 27);
    profile[2] = make_profile(turns(0.25), 40'h55_5555_5555, 16'hE000, 4, 40'hC0_0000_0000, 22, 40'h40_0000_0000,
                              17, 40'h00_00AB_CDEF, 25, 40'hFF_FFFF_FFFF, 40);
    profile[3] = make_profile(turns(0.001), 40'h0, 16'hFFFF, 3, turns(0.00002), 1000, turns(-0.00003), 1005,
                              turns(0.01), 40);
    profile[4] = make_profile(turns(0.45), 40'hFF_FFFF_FFFF, 16'hA000, 2, 40'h7F_FFFF_FFFF, 23, 40'h80_0000_0000, 16);
    profile[5] = make_profile(turns(-0.05), 40'h01_0000_0000, 16'hFFFF, 4, turns(0.003), 21, turns(-0.006), 18,
                              turns(0.009), 20, turns(-0.012), 16);
    profile[6] = make_profile(turns(0.2), 40'h0, 16'hFFFF, 4, turns(0.0013), 16, turns(-0.0017), 16,
                              turns(0.0019), 16, turns(-0.0023), 16);
    profile[7] = make_profile(turns(0.0), 40'h0, 16'h8000, 2, turns(0.0001), 4097, turns(-0.0001), 4095);
    power_up();
    load_tables();
    for (int p = 0; p < 8; p++) write_profile(p, profile[p]);
    write_reg(A_IQ_SKEW, 32'hFFFF_F000);
    core_settle();
    for (int p = 0; p < 8; p++) begin
      trigger_next(p);
      dac.wait_idle();
    end
    for (int p = 0; p < 8; p++) trigger_next(7 - p);
    dac.wait_idle();
    foreach (dac.boundary_seen[r])
      if (!dac.boundary_seen[r]) fail($sformatf("boundary: no chirp has a boundary at T mod %0d = %0d", LANES, r));

    // Writes during a chirp are taken by the next chirp
    trigger_next(7);
    write_reg(A_GAIN_I, 32'hC000);
    write_reg(A_IQ_SKEW, 32'h0000_0800);
    if (!dac.busy_now()) fail("bench: chirp ended before the writes");
    write_profile(7, make_profile(turns(0.3), 40'h1_2345, 16'hC000, 2, turns(-0.00002), 1000, turns(0.00004), 1048));
    core_settle();
    dac.wait_idle();
    trigger_next(7);
    dac.wait_idle();
    // Same boundaries with other gains and offsets
    write_reg(A_GAIN_I, 32'hFFFF);
    write_reg(A_GAIN_Q, 32'h4000);
    write_reg(A_OFFSET_I, 32'hFFFF_8000);
    write_reg(A_OFFSET_Q, 32'h7FFF);
    core_settle();
    for (int p = 0; p < 6; p++) trigger_next(p);
    dac.wait_idle();

    // Long segments with full-width slopes, where a small increment error builds up in the phase
    write_reg(A_GAIN_I, 32'hC000);
    write_reg(A_GAIN_Q, 32'hA000);
    write_reg(A_OFFSET_I, 32'h0000_0100);
    write_reg(A_OFFSET_Q, 32'hFFFF_FF00);
    write_profile(0, make_profile(40'h3B_9AC6_1D05, 40'hC4_2F17_8E63, 16'hFFFF, 4, 40'h6E_1D29_C4B2, 23,
                                  40'h91_7A3C_5E60, 60000, 40'h2C_F0B3_7151, 17, 40'hD3_58E6_0A94, 140000));
    core_settle();
    trigger_next(0);
    dac.wait_idle();
    expect_reg(A_CHIRP_COUNT, 25);
  endtask

  task automatic run_latency();
    longint release_edge;
    power_up();
    load_flat_entries();
    flat_offsets();
    for (int p = 0; p < 8; p++)
      write_profile(p, flat_profile((p % 4) + 1, 16 + 3 * p, 16 + p, 20, 16));
    core_settle();
    for (int p = 0; p < 8; p++) trigger_next(p);
    for (int p = 0; p < 8; p++) begin
      dac.wait_idle();
      trigger_next(p);
    end
    dac.wait_idle();

    // A trigger at R + 2 after a core reset is not seen
    core_reset_begin();
    repeat (12) @(negedge clk_core);
    core_reset_end(release_edge);
    dac.trigger_at(release_edge + 2, 0);
    ring_after_rise(core_rise);
    expect_reg(A_CORE_STATUS, 0);
    expect_reg(A_CHIRP_COUNT, 0);

    // A trigger at R + 3 reaches the sequencer, which finds profile 0 cleared
    core_reset_begin();
    repeat (12) @(negedge clk_core);
    core_reset_end(release_edge);
    dac.trigger_at(release_edge + 3, 0);
    ring_after_rise(core_rise);
    expect_reg(A_CORE_STATUS, 32'h4);
    expect_reg(A_CHIRP_COUNT, 0);
    write_reg(A_CORE_STATUS, 32'h4);
    expect_reg(A_CORE_STATUS, 0);
    check_reset_flags_cleared(3'b001);

    // Same latency after the core reset
    for (int p = 0; p < 8; p++)
      write_profile(p, flat_profile(4 - (p % 4), 17 + p, 16, 18, 16));
    flat_offsets();
    core_settle();
    for (int p = 0; p < 8; p++) trigger_next(p);
    dac.wait_idle();

    // After a monitor reset
    mon_reset_pulse(10);
    trigger_next(3);
    dac.wait_idle();
    trigger_next(5);
    dac.wait_idle();

    // After a ring reset
    ring_reset_pulse(6);
    trigger_next(6);
    dac.wait_idle();
    wait_links();
    check_reset_flags_cleared(3'b100);
    trigger_next(1);
    dac.wait_idle();
    expect_reg(A_CHIRP_COUNT, 12);
  endtask

  task automatic run_reset_core();
    bit [7:0] status;
    bit [31:0] data;
    longint release_edge;
    power_up();
    load_flat_entries();
    flat_offsets();
    start_dither();
    write_profile(0, flat_profile(1, 4096));
    write_profile(1, flat_profile(2, 100, 100));
    write_reg(A_GAIN_I, 32'h7000);
    write_reg(A_SCRATCH, 32'hCAFE_0001);
    expect_reg(A_GAIN_I, 32'h7000);
    dac.trigger(0);

    // Posted writes and a split read in flight when the core enters reset
    write_reg(A_GAIN_Q, 32'h4321);
    write_reg(A_OFFSET_I, 32'h0100);
    sync_ring();
    fork
      frame(CMD_READ, 4'(RING_ID), A_CHIRP_COUNT, 32'h0, status, data);
      begin
        repeat (8) @(negedge clk_ring);
        @(negedge clk_core);
        rst_core_n = 1'b0;
      end
    join
    if (status != ST_PENDING) fail($sformatf("reset_core: split read returned %s, expected pending", status_name(status)));

    // While the core is in reset
    repeat (8) @(negedge clk_ring);
    expect_frame(CMD_READ, A_CHIRP_COUNT, 32'h0, ST_ABORTED, "reset_core: outstanding read");
    expect_reg(A_LINK_STATUS, 32'h2);
    expect_reg(A_RESET_FLAGS, 32'h1);
    write_reg(A_RESET_FLAGS, 32'h1);
    expect_reg(A_RESET_FLAGS, 32'h1);
    write_reg(A_GAIN_I, 32'h1111, ST_BUSY);
    expect_frame(CMD_READ, A_GAIN_I, 32'h0, ST_BUSY, "reset_core: read in reset");
    expect_frame(CMD_TABLE, A_TABLE + 5, sine_word(5), ST_BUSY, "reset_core: table write in reset");
    expect_reg(A_LINK_STATUS, 32'h2);
    write_reg(A_REFERENCE_DELAY, 32'h7);
    expect_reg(A_REFERENCE_DELAY, 32'h7);
    expect_reg(A_SCRATCH, 32'hCAFE_0001);
    core_reset_end(release_edge);

    // First accepted ring cycle after the reset
    ring_after_rise(core_rise);
    expect_core_register(A_GAIN_I);
    expect_core_register(A_GAIN_Q);
    expect_core_register(A_OFFSET_I);
    expect_core_register(A_CHIRP_COUNT);
    expect_core_register(A_CORE_STATUS);
    expect_core_register(A_PROFILE + P_F0_LO);
    expect_core_register(A_PROFILE + P_SEGMENTS);
    expect_reg(A_LINK_STATUS, 32'h3);
    check_reset_flags_cleared(3'b001);
    expect_reg(A_SCRATCH, 32'hCAFE_0001);
    expect_reg(A_REFERENCE_DELAY, 32'h7);

    // Function after the reset
    write_profile(1, flat_profile(2, 100, 100));
    write_reg(A_GAIN_Q, 32'hA000);
    flat_offsets();
    core_settle();
    trigger_next(1);
    dac.wait_idle();
    expect_reg(A_CHIRP_COUNT, 1);

    // Reset with a table read whose result is already back, then a reset during a chirp alone
    expect_frame(CMD_READ, A_TABLE + 16'(256 * 6 + 32), 32'h0, ST_PENDING, "reset_core: table read");
    repeat (10) @(negedge clk_ring);
    core_reset_begin();
    repeat (30) @(negedge clk_core);
    expect_frame(CMD_READ, A_TABLE + 16'(256 * 6 + 32), 32'h0, ST_ABORTED, "reset_core: table read after reset");
    core_reset_end(release_edge);
    ring_after_rise(core_rise);
    expect_table(6, 32);
    expect_table(MACROS - 1, 16);
    write_profile(0, flat_profile(1, 4096));
    flat_offsets();
    core_settle();
    trigger_next(0);
    repeat (200) @(negedge clk_core);
    core_reset_begin();
    repeat (8) @(negedge clk_core);
    core_reset_end(release_edge);
    ring_after_rise(core_rise);
    expect_core_register(A_CHIRP_COUNT);
    write_profile(0, flat_profile(1, 256));
    flat_offsets();
    core_settle();
    trigger_next(0);
    dac.wait_idle();
    check_reset_flags_cleared(3'b001);

    // Two core resets during posted writes, the second landing in the first one's link handshake
    begin
      real pulses [8][3];
      pulses = '{'{2.0, 2.0, 5.0}, '{2.0, 7.0, 5.0}, '{7.0, 2.0, 7.0}, '{7.0, 7.0, 3.0}, '{3.0, 12.0, 5.0},
                 '{3.0, 20.0, 5.0}, '{3.0, 30.0, 5.0}, '{20.0, 45.0, 10.0}};
      foreach (pulses[k]) domain_reset_twice(CORE_LINK, k, pulses[k][0], pulses[k][1], pulses[k][2]);
    end
    report_traffic("reset_core");
  endtask

  task automatic run_reset_mon();
    power_up();
    load_flat_entries();
    flat_offsets();
    start_dither();
    write_reg(A_LOOP_GAIN, 32'h0305);
    expect_monitor_register(A_LOOP_GAIN);
    write_reg(A_TRACE_CONTROL, 32'h3);
    expect_reg(A_TRACE_STATUS, 32'h1, 32'h1);
    write_profile(0, flat_profile(1, 24576));
    core_settle();
    dac.trigger(0);

    // Requests held in the link by a stopped monitor clock
    monitor.dither_check = 1'b0;
    mon_run = 1'b0;
    repeat (2) @(negedge clk_ring);
    write_reg(A_DITHER_AMPLITUDE0 + 2, 32'h10);
    write_reg(A_REFERENCE_DELAY, 32'h5);
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_PENDING, "reset_mon: split read");
    expect_reg(A_LINK_STATUS, 32'hB);
    rst_mon_n = 1'b0;
    #0.7;
    mon_run = 1'b1;
    repeat (4) @(negedge clk_ring);

    // While the monitor is in reset
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_ABORTED, "reset_mon: outstanding read");
    write_reg(A_LOOP_CONTROL, 32'h1, ST_BUSY);
    expect_frame(CMD_READ, A_BIAS0, 32'h0, ST_BUSY, "reset_mon: read in reset");
    expect_frame(CMD_TRACE, A_TRACE, 32'h0, ST_BUSY, "reset_mon: trace read in reset");
    expect_reg(A_LINK_STATUS, 32'h1);
    expect_reg(A_RESET_FLAGS, 32'h2);
    expect_core_register(A_GAIN_I);
    expect_reg(A_CORE_STATUS, 32'h1, 32'h1);
    repeat (3) @(negedge clk_ring);
    @(negedge clk_mon);
    rst_mon_n = 1'b1;
    mon_rise = $realtime;
    monitor_registers_reset();

    // First accepted ring cycle after the reset
    ring_after_rise(mon_rise);
    expect_monitor_register(A_LOOP_GAIN);
    expect_monitor_register(A_BIAS0 + 1);
    expect_monitor_register(A_DITHER_AMPLITUDE0 + 2);
    expect_monitor_register(A_REFERENCE_DELAY);
    expect_monitor_register(A_DITHER_PERIOD);
    expect_monitor_register(A_LOOP_CONTROL);
    expect_monitor_register(A_TRACE_CONTROL);
    expect_reg(A_TRACE_STATUS, 32'h0);
    expect_reg(A_LINK_STATUS, 32'h3);
    for (int i = 0; i < 3; i++) begin
      monitor.dither_base[i] = 32768;
      monitor.dither_amplitude[i] = 0;
    end
    monitor.dither_check = 1'b1;
    check_reset_flags_cleared(3'b010);
    dac.wait_idle();
    expect_reg(A_CHIRP_COUNT, 1);
    trigger_next(0);
    repeat (40) @(negedge clk_ring);

    // Dither again, and a monitor reset with a trace capture running and a read whose result is back
    start_dither();
    write_reg(A_TRACE_CONTROL, 32'h3);
    expect_reg(A_TRACE_STATUS, 32'h1, 32'h1);
    expect_frame(CMD_READ, A_BIAS0 + 2, 32'h0, ST_PENDING, "reset_mon: read before reset");
    repeat (10) @(negedge clk_ring);
    mon_reset_pulse(20);
    expect_frame(CMD_READ, A_BIAS0 + 2, 32'h0, ST_ABORTED, "reset_mon: read across reset");
    ring_after_rise(mon_rise);
    expect_reg(A_TRACE_STATUS, 32'h0);
    expect_monitor_register(A_BIAS0 + 2);
    for (int i = 0; i < 3; i++) begin
      monitor.dither_base[i] = 32768;
      monitor.dither_amplitude[i] = 0;
    end
    monitor.dither_check = 1'b1;
    dac.wait_idle();
    check_reset_flags_cleared(3'b010);

    // Reads started at every ring cycle as the link leaves a short monitor reset. The second sweep
    // follows an odd number of started accesses, so that each offset also runs with the other tag.
    begin
      bit [7:0] status;
      bit [31:0] data;
      bit [7:0] first;
      int started;
      for (int sweep = 0; sweep < 2; sweep++) begin
        started = 0;
        for (int offset = 0; offset < 20; offset++) begin
          mon_reset_pulse(1);
          repeat (offset + 1) @(negedge clk_ring);
          ring.align_now();
          frame(CMD_READ, 4'(RING_ID), A_LOOP_GAIN, 32'h0, status, data);
          if (status == ST_PENDING) begin
            started++;
            split_access(CMD_READ, A_LOOP_GAIN, 32'h0, 16, first, status, data);
            if (status != ST_DONE || data != LOOP_GAIN_RESET)
              fail($sformatf("reset_mon: read started %0d ring cycles after a short reset ended %s 0x%08h, expected done 0x%08h",
                             offset, status_name(status), data, LOOP_GAIN_RESET));
          end else if (status != ST_BUSY || offset >= 17) begin
            fail($sformatf("reset_mon: read %0d ring cycles after a short reset returned %s", offset,
                           status_name(status)));
          end
        end
        if (started % 2 == 0) expect_monitor_register(A_DITHER_PERIOD);
      end
      $display("reset_mon: %0d reads started in the last sweep", started);
    end

    // A reset of one clk_mon cycle is seen, at either phase against the ring clock
    for (int phase = 0; phase < 2; phase++) begin
      bit [31:0] flags;
      write_reg(A_LOOP_GAIN, 32'h0305);
      expect_monitor_register(A_LOOP_GAIN);
      write_reg(A_RESET_FLAGS, 32'h2);
      expect_reg(A_RESET_FLAGS, 32'h0);
      @(negedge clk_ring);
      repeat (phase) @(negedge clk_mon);
      mon_reset_pulse(1);
      ring_after_rise(mon_rise);
      expect_monitor_register(A_LOOP_GAIN);
      read_reg(A_RESET_FLAGS, flags);
      if (flags != 32'h2)
        fail($sformatf("reset_mon: RESET_FLAGS reads 0x%08h after a monitor reset of one clk_mon cycle (phase %0d), expected 0x00000002",
                       flags, phase));
      write_reg(A_RESET_FLAGS, 32'h2);
      expect_reg(A_RESET_FLAGS, 32'h0);
    end
    repeat (100) @(negedge clk_mon);

    // Two monitor resets during posted writes, the second landing in the first one's link handshake
    monitor.dither_check = 1'b0;
    begin
      real pulses [8][3];
      pulses = '{'{3.0, 2.0, 3.0}, '{3.0, 7.0, 3.0}, '{8.0, 2.0, 8.0}, '{8.0, 7.0, 3.0}, '{3.0, 12.0, 5.0},
                 '{3.0, 20.0, 5.0}, '{3.0, 30.0, 5.0}, '{20.0, 45.0, 10.0}};
      foreach (pulses[k]) domain_reset_twice(MONITOR_LINK, k, pulses[k][0], pulses[k][1], pulses[k][2]);
    end
    report_traffic("reset_mon");
  endtask

  task automatic run_reset_ring();
    bit [7:0] status;
    bit [31:0] data;
    power_up();
    load_flat_entries();
    flat_offsets();
    start_dither();
    write_reg(A_GAIN_I, 32'h7000);
    write_reg(A_LOOP_GAIN, 32'h0A0B);
    write_reg(A_SCRATCH, 32'h5A5A_1234);
    expect_reg(A_GAIN_I, 32'h7000);
    expect_reg(A_LOOP_GAIN, 32'h0A0B);
    write_profile(0, flat_profile(1, 8192));
    core_settle();
    dac.trigger(0);

    // One split access outstanding on each link
    expect_frame(CMD_READ, A_GAIN_I, 32'h0, ST_PENDING, "reset_ring: core read");
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_PENDING, "reset_ring: monitor read");
    expect_reg(A_LINK_STATUS, 32'hF);

    // Reset asserted at byte 2 and released at byte 5 of a frame that is never acted on
    sync_ring();
    ring.quiet = 1'b1;
    fork
      frame(CMD_WRITE, 4'(RING_ID), A_SCRATCH, 32'h1111_1111, status, data);
      begin
        repeat (2) @(negedge clk_ring);
        rst_ring_n = 1'b0;
        repeat (3) @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
    ring.quiet = 1'b0;
    expect_reg(A_SCRATCH, 32'h0);
    expect_reg(A_RESET_FLAGS, 32'h4);
    wait_links();
    read_reg(A_GAIN_I, data);
    if (data != 32'h7000) fail($sformatf("reset_ring: GAIN_I reads 0x%08h after the ring reset", data));
    read_reg(A_LOOP_GAIN, data);
    if (data != 32'h0A0B) fail($sformatf("reset_ring: LOOP_GAIN reads 0x%08h after the ring reset", data));
    expect_reg(A_LINK_STATUS, 32'h3);
    check_reset_flags_cleared(3'b100);

    // First frame with byte 0 at R + 3 is acted on
    ring_reset_pulse(4);
    write_reg(A_SCRATCH, 32'h2222_0000);
    expect_reg(A_SCRATCH, 32'h2222_0000);

    // A frame starting at R + 2 is dropped whole
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring.align_now();
    ring.quiet = 1'b1;
    frame(CMD_WRITE, 4'(RING_ID), A_SCRATCH, 32'h3333_0000, status, data);
    ring.quiet = 1'b0;
    expect_reg(A_SCRATCH, 32'h0);

    // Reset asserted inside a frame and released after it
    sync_ring();
    ring.quiet = 1'b1;
    fork
      frame(CMD_WRITE, 4'(RING_ID), A_SCRATCH, 32'h4444_0000, status, data);
      begin
        repeat (5) @(negedge clk_ring);
        rst_ring_n = 1'b0;
        repeat (20) @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
    ring.quiet = 1'b0;
    repeat (3) @(negedge clk_ring);
    expect_reg(A_SCRATCH, 32'h0);

    // Frames for other blocks after the reset pass unchanged
    expect_frame(CMD_WRITE, A_SCRATCH, 32'h5555_0000, ST_OK, "reset_ring: write");
    begin
      bit [7:0] other_status;
      bit [31:0] other_data;
      frame(CMD_WRITE, 4'h2, A_SCRATCH, 32'h6666_0000, other_status, other_data);
    end
    expect_reg(A_SCRATCH, 32'h5555_0000);

    // Core and monitor went on throughout
    wait_links();
    dac.wait_idle();
    trigger_next(0);
    expect_reg(A_CHIRP_COUNT, 2);
    expect_reg(A_LOOP_GAIN, 32'h0A0B);
    expect_reg(A_GAIN_I, 32'h7000);
    check_reset_flags_cleared(3'b100);
    dac.wait_idle();

    // Requests already served are not served again after a ring reset, so a flag cleared and set again stays set
    for (int round = 0; round < 2; round++) begin
      trigger_next(3);
      dac.wait_idle();
      expect_reg(A_CORE_STATUS, 32'h4);
      repeat (round) write_reg(A_GAIN_Q, 32'h8000);
      write_reg(A_CORE_STATUS, 32'h4);
      expect_reg(A_CORE_STATUS, 32'h0);
      trigger_next(3);
      dac.wait_idle();
      ring_reset_pulse(4);
      wait_links();
      expect_reg(A_CORE_STATUS, 32'h4);
      expect_reg(A_GAIN_I, 32'h7000);
      check_reset_flags_cleared(3'b100);
    end
    write_reg(A_CORE_STATUS, 32'h4);
    expect_reg(A_CORE_STATUS, 32'h0);

    // Ring resets swept across a table read, so that one reaches the core link while the read is served.
    // A late table word must not answer the register read that follows.
    for (int offset = 6; offset < 11; offset++) begin
      sync_ring();
      ring.quiet = 1'b1;
      fork
        frame(CMD_READ, 4'(RING_ID), A_TABLE + 16'(256 * 6 + 32), 32'h0, status, data);
        begin
          repeat (offset) @(negedge clk_ring);
          rst_ring_n = 1'b0;
          repeat (4) @(negedge clk_ring);
          rst_ring_n = 1'b1;
        end
      join
      ring.quiet = 1'b0;
      repeat (3) @(negedge clk_ring);
      ring.align_now();
      wait_links();
      expect_reg(A_GAIN_I, 32'h7000);
      expect_table(6, 32);
      check_reset_flags_cleared(3'b100);
    end

    // Two ring resets during posted writes on both links, the second landing in the first one's handshakes
    monitor.dither_check = 1'b0;
    dac.wait_idle();
    begin
      real pulses [8][3];
      pulses = '{'{6.0, 2.0, 60.0}, '{6.0, 7.0, 60.0}, '{12.0, 2.0, 60.0}, '{12.0, 7.0, 60.0}, '{6.0, 13.0, 60.0},
                 '{6.0, 21.0, 60.0}, '{6.0, 34.0, 60.0}, '{25.0, 50.0, 60.0}};
      foreach (pulses[k]) ring_reset_twice(k, pulses[k][0], pulses[k][1], pulses[k][2]);
    end

    // A ring reset landing in the handshake of a short core or monitor reset
    for (int link = CORE_LINK; link <= MONITOR_LINK; link++) begin
      int delays [5];
      delays = '{0, 1, 2, 3, 5};
      foreach (delays[k]) ring_reset_in_handshake(link, 8 + 5 * link + k, delays[k]);
    end
    report_traffic("reset_ring");

    // Reads started at every ring cycle as a link comes back from a ring reset, after a read of another
    // register was answered. Each offset runs with both tag values, and only the new register may answer.
    for (int link = CORE_LINK; link <= MONITOR_LINK; link++) begin
      bit [15:0] old_address;
      bit [15:0] new_address;
      bit [7:0]  first;
      int        started;
      old_address = (link == CORE_LINK) ? A_GAIN_Q : A_LOOP_GAIN;
      new_address = (link == CORE_LINK) ? A_GAIN_I : A_REFERENCE_DELAY;
      write_reg(new_address, (link == CORE_LINK) ? 32'h0000_6543 : 32'h0000_0077);
      started = 0;
      for (int sweep = 0; sweep < 2; sweep++) begin
        for (int offset = 0; offset < 20; offset++) begin
          expect_reg(old_address, model_value(old_address));
          if (sweep == 1) expect_reg(A_GAIN_I + 16'(offset % 4), model_value(A_GAIN_I + 16'(offset % 4)));
          ring_reset_pulse(2);
          repeat (offset) @(negedge clk_ring);
          ring.align_now();
          frame(CMD_READ, 4'(RING_ID), new_address, 32'h0, status, data);
          if (status == ST_PENDING) begin
            started++;
            split_access(CMD_READ, new_address, 32'h0, 16, first, status, data);
            if (status != ST_DONE || data != model_value(new_address))
              fail($sformatf("reset_ring: read of 0x%04h started %0d ring cycles after R + 3 ended %s 0x%08h, expected done 0x%08h",
                             new_address, offset, status_name(status), data, model_value(new_address)));
          end else if (status != ST_BUSY || offset >= 13) begin
            fail($sformatf("reset_ring: read of 0x%04h %0d ring cycles after R + 3 returned %s", new_address, offset,
                           status_name(status)));
          end
        end
      end
      if (started == 0) fail($sformatf("reset_ring: no read of 0x%04h started after a ring reset", new_address));
      wait_links();
      check_reset_flags_cleared(3'b100);
    end
  endtask

  task automatic run_table();
    bit [7:0] status;
    bit [31:0] data;
    int busy_seen;
    int done_seen;
    power_up();
    load_tables();

    // Read-back from every macro
    for (int m = 0; m < MACROS; m++) begin
      expect_table(m, 0);
      expect_table(m, 255);
      expect_table(m, (m * 37 + 11) % 256);
    end

    // Table addresses outside their commands
    expect_frame(CMD_TABLE, A_TABLE + 16'h0300, 32'h1, ST_ERROR, "table: table write above class 2");
    expect_frame(CMD_TABLE, A_GAIN_I, 32'h1, ST_ERROR, "table: table write to a register");
    expect_frame(CMD_WRITE, A_TABLE + 16'h0010, 32'h1, ST_ERROR, "table: register write to a table");
    expect_frame(CMD_READ, A_TABLE + 16'(256 * MACROS), 32'h0, ST_ERROR, "table: read above the last macro");
    expect_frame(CMD_READ, 16'h6000, 32'h0, ST_ERROR, "table: read above the tables");
    expect_frame(CMD_TRACE, A_TABLE, 32'h0, ST_ERROR, "table: trace read of a table");

    // Split table write held pending by a stopped core clock
    core_run = 1'b0;
    repeat (2) @(negedge clk_ring);
    expect_frame(CMD_TABLE, A_TABLE + 16'h0100 + 16'd90, arcsine_word(90, FULL_CODE_I), ST_PENDING,
                 "table: first frame");
    expect_frame(CMD_TABLE, A_TABLE + 16'h0100 + 16'd90, arcsine_word(90, FULL_CODE_I), ST_PENDING,
                 "table: repeat with the core clock stopped");
    expect_reg(A_LINK_STATUS, 32'h7);
    core_run = 1'b1;
    begin
      bit [7:0] first;
      split_access(CMD_TABLE, A_TABLE + 16'h0100 + 16'd90, arcsine_word(90, FULL_CODE_I), 16, first, status, data);
      if (status != ST_DONE) fail($sformatf("table: split write ended %s", status_name(status)));
    end
    expect_reg(A_LINK_STATUS, 32'h3);

    // Refused during a chirp while register traffic passes
    write_profile(0, make_profile(turns(0.01), 40'h0, 16'hFFFF, 1, turns(0.00003), 16384));
    write_profile(1, make_profile(turns(0.2), 40'h0, 16'h0900, 1, turns(-0.0001), 160));
    core_settle();
    trigger_next(0);
    repeat (20) @(negedge clk_core);
    begin
      bit [7:0] first;
      split_access(CMD_TABLE, A_TABLE + 16'h0100 + 16'd10, arcsine_word(10, FULL_CODE_I) | 32'h0001_0001, 16, first,
                 status, data);
      if (first != ST_PENDING || status != ST_BUSY)
        fail($sformatf("table: write during a chirp gave %s then %s, expected pending then busy",
                       status_name(first), status_name(status)));
      split_access(CMD_READ, A_TABLE + 16'd3, 32'h0, 16, first, status, data);
      if (first != ST_PENDING || status != ST_BUSY)
        fail($sformatf("table: read during a chirp gave %s then %s, expected pending then busy",
                       status_name(first), status_name(status)));
    end
    expect_reg(A_CORE_STATUS, 32'h1);
    write_reg(A_GAIN_Q, 32'hB000);
    expect_reg(A_GAIN_Q, 32'hB000);
    expect_monitor_register(A_LOOP_GAIN);
    if (!dac.busy_now()) fail("bench: chirp ended before the busy checks");
    dac.wait_idle();
    expect_table(2, 10);
    expect_table(MACROS - 2, 10);

    // Accesses swept across the end of the busy window and across the trigger's acceptance
    busy_seen = 0;
    done_seen = 0;
    for (int k = 0; k < 28; k++) begin
      int entry;
      bit [31:0] word;
      bit [7:0] first;
      realtime arrival;
      realtime at;
      realtime lead;
      int wait_cycles;
      entry = 20 + k;
      word = dac.arcsine_table[0][entry] | 32'h0001_0001;
      if (k < 14) lead = real'(chirp_cycles(160) + 14 + 8 - k) * 2.0 * core_half;
      else lead = real'(2 + 8 - (k - 14)) * 2.0 * core_half;

      // The frame waits whole ring cycles when the trigger must go first
      sync_ring();
      wait_cycles = 0;
      while (real'(wait_cycles) * 2.0 * ring_half + 7.0 * 2.0 * ring_half + ring_half + 3.0 < lead) wait_cycles++;
      arrival = $realtime + real'(wait_cycles) * 2.0 * ring_half + 7.0 * 2.0 * ring_half + ring_half + 3.0;
      at = arrival - lead;
      fork
        begin
          repeat (wait_cycles) @(negedge clk_ring);
          ring.align_now();
          frame(CMD_TABLE, 4'(RING_ID), A_TABLE + 16'h0100 + 16'(entry), word, first, data);
        end
        begin
          #(at - $realtime);
          dac.trigger(1);
        end
      join
      if (first != ST_PENDING) fail($sformatf("table: sweep %0d first frame %s", k, status_name(first)));
      split_access(CMD_TABLE, A_TABLE + 16'h0100 + 16'(entry), word, 16, first, status, data);
      if (status == ST_DONE) begin
        done_seen++;
        dac.arcsine_table[0][entry] = word;
      end else if (status == ST_BUSY) begin
        busy_seen++;
      end else begin
        fail($sformatf("table: sweep %0d ended %s", k, status_name(status)));
      end
      dac.wait_idle();
      expect_table(2 + 4 * (k % LANES), entry);
    end
    if (busy_seen == 0 || done_seen == 0)
      fail($sformatf("table: sweep saw %0d busy and %0d done, expected both", busy_seen, done_seen));
    $display("table: sweep gave %0d busy and %0d done", busy_seen, done_seen);

    // Writes that only add bits are stored alike by any write model, and each class reaches only its macros
    table_write_done(0, 77, dac.sine_table[77] | 32'h0100_0000);
    table_write_done(1, 78, dac.arcsine_table[0][78] | 32'h0002_0000);
    table_write_done(2, 79, dac.arcsine_table[1][79] | 32'h0004_0000);
    foreach (dac.sine_table[e]) if (e >= 77 && e <= 79) for (int lane = 0; lane < LANES; lane += LANES - 1)
      for (int c = 0; c < 4; c++) expect_table(4 * lane + c, e);
    expect_table(4 * 1 + 1, 77);
    expect_table(4 * (LANES / 2) + 2, 78);
    expect_table(4 * (LANES - 2) + 3, 79);

    // All-ones words reach every macro of their class, and the other classes keep theirs
    for (int c = 0; c < 3; c++) table_write_done(c, 200 + c, 32'hFFFF_FFFF);
    for (int m = 0; m < MACROS; m++) expect_table(m, (m % 4 == 0) ? 200 : 199 + m % 4);
    for (int m = 0; m < MACROS; m += 9) for (int e = 200; e < 203; e++) expect_table(m, e);

    // Chirps over the changed entries
    write_profile(2, make_profile(turns(0.003), 40'h0, 16'hFFFF, 1, turns(0.0002), 2048));
    core_settle();
    trigger_next(2);
    dac.wait_idle();

    // Arcsine entries beyond full scale, clipped to 511 on I and to -511 on the negative Q field
    table_write_done(1, 32, 32'h0000_7FFF);
    table_write_done(2, 16, 32'h0000_7FFF);
    write_profile(3, flat_profile(1, 64));
    flat_offsets();
    core_settle();
    trigger_next(3);
    dac.wait_idle();
  endtask

  task automatic run_bias();
    bit [63:0] value;
    real kappa;
    int nulls [3];
    bit [31:0] data;
    kappa = 2.0 * PI / 32768.0;
    nulls = '{30000, 36000, 33000};
    power_up();

    // Dither amplitude, period and phase on fixed words
    write_reg(A_DITHER_PERIOD, 32'h8876);
    write_reg(A_BIAS0, 32'h6000);
    write_reg(A_BIAS0 + 1, 32'hA000);
    write_reg(A_BIAS0 + 2, 32'h8000);
    write_reg(A_DITHER_AMPLITUDE0, 2400);
    write_reg(A_DITHER_AMPLITUDE0 + 1, 2400);
    write_reg(A_DITHER_AMPLITUDE0 + 2, 1500);
    monitor_settle();
    monitor.period_log = '{6, 7, 8};
    monitor.sync_phase(2);
    for (int i = 0; i < 3; i++) begin
      monitor.dither_base[i] = int'(mon_register[8 + i]);
      monitor.dither_amplitude[i] = int'(mon_register[1 + i]);
    end
    monitor.dither_check = 1'b1;
    repeat (600) @(negedge clk_mon);
    monitor.dither_check = 1'b0;

    // Words written within d of a rail, and a dither amplitude raised near one, are centred at the clamp
    write_reg(A_DITHER_AMPLITUDE0 + 2, 4095);
    for (int rail = 0; rail < 2; rail++) begin
      int written [3];
      written = (rail == 0) ? '{100, 0, 1000} : '{65535 - 700, 65535, 62000};
      for (int i = 0; i < 3; i++) write_reg(A_BIAS0 + 16'(i), written[i]);
      monitor_settle();
      for (int i = 0; i < 3; i++) begin
        int d;
        d = int'(mon_register[1 + i]);
        monitor.dither_base[i] = written[i];
        if (written[i] < d) monitor.dither_base[i] = d;
        if (written[i] > 65535 - d) monitor.dither_base[i] = 65535 - d;
        monitor.dither_amplitude[i] = d;
      end
      monitor.dither_check = 1'b1;
      repeat (520) @(negedge clk_mon);
      monitor.dither_check = 1'b0;
      for (int i = 0; i < 3; i++) expect_monitor_register(A_BIAS0 + 16'(i));
    end
    write_reg(A_DITHER_AMPLITUDE0 + 2, 1500);

    // Every loop from a wrong start, loop 2 from 60 degrees
    core_run = 1'b0;
    monitor.kappa = '{kappa, kappa, kappa};
    monitor.null_word = nulls;
    monitor.latency = 6;
    monitor.mode = monitor.ADC_MODULATOR;
    write_reg(A_REFERENCE_DELAY, 6 + 3);
    write_reg(A_LOOP_GAIN, 32'h001F);
    write_reg(A_BIAS0, nulls[0] + 1500);
    write_reg(A_BIAS0 + 1, nulls[1] - 1200);
    write_reg(A_BIAS0 + 2, nulls[2] - $rtoi(PI / 6.0 / kappa + 0.5));
    write_reg(A_LOOP_CONTROL, 32'h37);
    repeat (36 * 256) @(negedge clk_mon);
    for (int i = 0; i < 3; i++) begin
      read_reg(A_BIAS0 + 16'(i), data);
      if (int'(data) < nulls[i] - 64 || int'(data) > nulls[i] + 64)
        fail($sformatf("bias: loop %0d settled at %0d, expected %0d within 64", i, data, nulls[i]));
    end
    $display("bias: loops settled at %0d %0d %0d for nulls %0d %0d %0d", bias_word0, bias_word1, bias_word2,
             nulls[0], nulls[1], nulls[2]);

    // At half a dither period of latency only the delayed reference converges
    write_reg(A_LOOP_CONTROL, 32'h0);
    monitor.latency = 32;
    write_reg(A_REFERENCE_DELAY, 0);
    write_reg(A_BIAS0, nulls[0] + 600);
    write_reg(A_LOOP_CONTROL, 32'h11);
    repeat (8 * 256) @(negedge clk_mon);
    read_reg(A_BIAS0, data);
    if (int'(data) - nulls[0] < 2400 && nulls[0] - int'(data) < 2400)
      fail($sformatf("bias: with no reference delay loop 0 stayed at %0d, expected it to run away from %0d", data,
                     nulls[0]));
    write_reg(A_LOOP_CONTROL, 32'h0);
    write_reg(A_REFERENCE_DELAY, 32 + 3);
    write_reg(A_BIAS0, nulls[0] + 600);
    write_reg(A_LOOP_CONTROL, 32'h11);
    repeat (8 * 256) @(negedge clk_mon);
    read_reg(A_BIAS0, data);
    if (int'(data) < nulls[0] - 64 || int'(data) > nulls[0] + 64)
      fail($sformatf("bias: with reference delay 35 loop 0 is at %0d, expected %0d within 64", data, nulls[0]));

    // Both rails for every loop, with errors of known sign
    write_reg(A_LOOP_CONTROL, 32'h0);
    monitor.mode = monitor.ADC_CONSTANT;
    monitor.constant_value = 2048;
    monitor.latency = 4;
    write_reg(A_REFERENCE_DELAY, 4 + 3);
    for (int i = 0; i < 3; i++) begin
      write_reg(A_DITHER_AMPLITUDE0 + 16'(i), 1000);
      write_reg(A_BIAS0 + 16'(i), 65535 - 1000 - 1500);
    end
    monitor_settle();
    monitor.sync_phase(2);
    monitor.force_amplitude = '{600, 600, 600};
    monitor.mode = monitor.ADC_FORCED;
    monitor.clear_range();
    write_reg(A_LOOP_CONTROL, 32'h07);
    repeat (7 * 256) @(negedge clk_mon);
    monitor.force_amplitude = '{0, 0, 0};
    repeat (3 * 256) @(negedge clk_mon);
    for (int i = 0; i < 3; i++) begin
      read_reg(A_BIAS0 + 16'(i), data);
      if (data != 65535 - 1000)
        fail($sformatf("bias: loop %0d upper rail holds W %0d, expected %0d", i, data, 65535 - 1000));
      if (monitor.word_max[i] != 65535 || monitor.word_min[i] < 65535 - 1000 - 1500 - 1000)
        fail($sformatf("bias: loop %0d words ranged %0d to %0d at the upper rail", i, monitor.word_min[i],
                       monitor.word_max[i]));
    end
    write_reg(A_LOOP_CONTROL, 32'h0);
    for (int i = 0; i < 3; i++) write_reg(A_BIAS0 + 16'(i), 1000 + 1500);
    monitor_settle();
    monitor.clear_range();
    monitor.force_amplitude = '{600, 600, 600};
    write_reg(A_LOOP_CONTROL, 32'h77);
    repeat (7 * 256) @(negedge clk_mon);
    monitor.force_amplitude = '{0, 0, 0};
    repeat (3 * 256) @(negedge clk_mon);
    for (int i = 0; i < 3; i++) begin
      read_reg(A_BIAS0 + 16'(i), data);
      if (data != 1000) fail($sformatf("bias: loop %0d lower rail holds W %0d, expected 1000", i, data));
      if (monitor.word_min[i] != 0 || monitor.word_max[i] > 1000 + 1500 + 1000)
        fail($sformatf("bias: loop %0d words ranged %0d to %0d at the lower rail", i, monitor.word_min[i],
                       monitor.word_max[i]));
    end
    // Window errors beyond 24 bits saturate in the trace
    write_reg(A_LOOP_CONTROL, 32'h0);
    monitor.mode = monitor.ADC_CONSTANT;
    write_reg(A_DITHER_PERIOD, 32'hDDCD);
    for (int i = 0; i < 3; i++) begin
      write_reg(A_DITHER_AMPLITUDE0 + 16'(i), 100);
      write_reg(A_BIAS0 + 16'(i), 32'h8000);
    end
    monitor_settle();
    monitor.period_log = '{13, 12, 13};
    monitor.sync_phase(2);
    monitor.force_amplitude = '{2047, 0, 0};
    monitor.mode = monitor.ADC_FORCED;
    write_reg(A_LOOP_CONTROL, 32'h1);
    write_reg(A_TRACE_CONTROL, 32'h3);
    repeat (3 * 8192) @(negedge clk_mon);
    write_reg(A_TRACE_CONTROL, 32'h0);
    trace_word(1, 1, value);
    if (value[63:40] != 24'h7F_FFFF)
      fail($sformatf("bias: trace of loop 0 holds error 0x%06h for a window sum above 2^23, expected 0x7fffff",
                     value[63:40]));
    if (value[39:16] != 24'(256 * (65535 - 100)) || value[15:0] != 16'(65535 - 100))
      fail($sformatf("bias: trace of loop 0 holds S 0x%06h W 0x%04h at the upper rail", value[39:16], value[15:0]));
    write_reg(A_LOOP_CONTROL, 32'h0);
    core_run = 1'b1;
    monitor.mode = monitor.ADC_CONSTANT;
    expect_reg(A_ID, ID_VALUE);
  endtask

  task automatic run_retrigger();
    longint start;
    longint cycles;
    power_up();
    load_flat_entries();
    flat_offsets();
    write_profile(0, flat_profile(1, 200));
    write_profile(1, flat_profile(0, 200));
    write_profile(2, flat_profile(5, 200, 20, 20, 20));
    write_profile(3, flat_profile(2, 40, 15));
    write_profile(4, flat_profile(1, 15));
    write_profile(5, flat_profile(4, 16, 16, 16, 16));
    write_profile(6, flat_profile(2, 16, 16, 0, 0));
    write_profile(7, flat_profile(7, 20, 20, 20, 20));
    core_settle();

    // Ignored while busy, and the exact spacing edges
    start = dac.cycle + 4;
    cycles = chirp_cycles(200);
    dac.trigger_at(start, 0);
    dac.trigger_at(start + 5, 0);
    dac.trigger_at(start + cycles + 1, 5);
    dac.trigger_at(start + cycles + 8, 0);
    dac.trigger_at(start + cycles + 12, 6);
    dac.trigger_at(start + cycles + 13, 0);
    dac.trigger_at(start + 2 * cycles + 13 + 12, 5);
    dac.trigger_at(start + 2 * cycles + 2 * 13, 5);
    dac.wait_idle();
    expect_reg(A_CORE_STATUS, 32'h2);
    expect_reg(A_CHIRP_COUNT, 3);
    write_reg(A_CORE_STATUS, 32'h2);
    expect_reg(A_CORE_STATUS, 32'h0);

    // A trigger held for four cycles
    dac.trigger(6, 4);
    dac.wait_idle();
    expect_reg(A_CORE_STATUS, 32'h2);
    expect_reg(A_CHIRP_COUNT, 4);
    write_reg(A_CORE_STATUS, 32'h6);
    expect_reg(A_CORE_STATUS, 32'h0);

    // Invalid profiles
    for (int p = 1; p < 8; p++) begin
      if (p == 5 || p == 6) continue;
      trigger_next(p);
      dac.wait_idle();
      expect_reg(A_CORE_STATUS, 32'h4);
      write_reg(A_CORE_STATUS, 32'h4);
    end
    expect_reg(A_CHIRP_COUNT, 4);
    trigger_next(5);
    trigger_next(6);
    dac.wait_idle();
    expect_reg(A_CORE_STATUS, 32'h0);

    // A profile made valid by writing it is taken at once
    write_reg(A_PROFILE + 16'(32 * 3 + P_LENGTH + 4), 16);
    core_settle();
    trigger_next(3);
    trigger_next(0);
    dac.wait_idle();
    expect_reg(A_CHIRP_COUNT, 8);
    expect_reg(A_CORE_STATUS, 32'h0);
  endtask

  task automatic run_split();
    bit [7:0] status;
    bit [31:0] data;
    logic [8:0] items [32];
    logic [8:0] replies [32];
    power_up();

    // Register widths and read-only words
    write_reg(A_SCRATCH, 32'hA5C3_0FF1);
    expect_reg(A_SCRATCH, 32'hA5C3_0FF1);
    for (int offset = 0; offset < 32; offset++) write_reg(A_PROFILE + 16'(32 * 5 + offset), 32'hFFFF_FFFF);
    for (int offset = 0; offset < 32; offset++) expect_core_register(A_PROFILE + 16'(32 * 5 + offset));
    for (int address = 16'h1100; address <= 16'h1104; address++) write_reg(16'(address), 32'hFFFF_FFFF);
    for (int address = 16'h1100; address <= 16'h1106; address++) expect_core_register(16'(address));
    write_reg(A_LOOP_CONTROL, 32'hFFFF_FFFF);
    expect_monitor_register(A_LOOP_CONTROL);
    write_reg(A_LOOP_CONTROL, 32'h0);
    for (int i = 1; i < 4; i++) write_reg(16'h2000 + 16'(i), 32'hFFFF_FFFF);
    write_reg(A_DITHER_PERIOD, 32'hFFFF_E9A7);
    write_reg(A_REFERENCE_DELAY, 32'hFFFF_FF5A);
    write_reg(A_LOOP_GAIN, 32'hFFFF_FFFF);
    for (int i = 1; i < 7; i++) expect_monitor_register(16'h2000 + 16'(i));
    for (int i = 1; i < 4; i++) write_reg(16'h2000 + 16'(i), 32'h0);
    write_reg(A_LOOP_GAIN, 32'h1207);
    write_reg(A_BIAS0 + 1, 32'hFFFF_1234);
    expect_monitor_register(A_BIAS0 + 1);
    write_reg(A_TRACE_CONTROL, 32'hFFFF_FFFD);
    expect_monitor_register(A_TRACE_CONTROL);
    write_reg(A_TRACE_CONTROL, 32'h0);
    expect_reg(A_TRACE_STATUS, 32'h0);

    // Error for unknown commands and addresses, with no action
    expect_frame(4'h0, A_SCRATCH, 32'hBAD0_0000, ST_ERROR, "split: command 0");
    expect_frame(4'h5, A_SCRATCH, 32'hBAD0_0001, ST_ERROR, "split: command 5");
    expect_frame(4'hF, A_GAIN_I, 32'hBAD0_0002, ST_ERROR, "split: command 15");
    expect_frame(CMD_WRITE, A_ID, 32'h0, ST_ERROR, "split: write ID");
    expect_frame(CMD_WRITE, A_LINK_STATUS, 32'h0, ST_ERROR, "split: write LINK_STATUS");
    expect_frame(CMD_WRITE, A_CHIRP_COUNT, 32'h0, ST_ERROR, "split: write CHIRP_COUNT");
    expect_frame(CMD_WRITE, A_TRACE_STATUS, 32'h0, ST_ERROR, "split: write TRACE_STATUS");
    expect_frame(CMD_WRITE, 16'h0004, 32'h0, ST_ERROR, "split: write above the ring registers");
    expect_frame(CMD_READ, 16'h0004, 32'h0, ST_ERROR, "split: read above the ring registers");
    expect_frame(CMD_READ, 16'h0FFF, 32'h0, ST_ERROR, "split: read 0x0FFF");
    expect_frame(CMD_READ, 16'h1107, 32'h0, ST_ERROR, "split: read above the core registers");
    expect_frame(CMD_WRITE, 16'h1200, 32'h0, ST_ERROR, "split: write 0x1200");
    expect_frame(CMD_READ, 16'h200E, 32'h0, ST_ERROR, "split: read above the monitor registers");
    expect_frame(CMD_READ, A_TRACE, 32'h0, ST_ERROR, "split: read of a trace address");
    expect_frame(CMD_WRITE, A_TRACE, 32'h0, ST_ERROR, "split: write of a trace address");
    expect_frame(CMD_TRACE, 16'h3800, 32'h0, ST_ERROR, "split: trace read above the buffers");
    expect_frame(CMD_TRACE, A_LOOP_CONTROL, 32'h0, ST_ERROR, "split: trace read of a register");
    expect_frame(CMD_TABLE, A_SCRATCH, 32'h0, ST_ERROR, "split: table write of a ring register");
    expect_frame(CMD_READ, 16'hFFFF, 32'h0, ST_ERROR, "split: read 0xFFFF");
    expect_reg(A_SCRATCH, 32'hA5C3_0FF1);
    expect_core_register(A_GAIN_I);
    expect_reg(A_LINK_STATUS, 32'h3);

    // One outstanding access on each link at once
    expect_frame(CMD_READ, A_GAIN_Q, 32'h0, ST_PENDING, "split: core read");
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_PENDING, "split: monitor read");
    expect_reg(A_LINK_STATUS, 32'hF);
    begin
      bit [7:0] first;
      split_access(CMD_READ, A_GAIN_Q, 32'h0, 16, first, status, data);
      if (status != ST_DONE || data != dac.register_value(A_GAIN_Q))
        fail($sformatf("split: core read ended %s 0x%08h", status_name(status), data));
      split_access(CMD_READ, A_LOOP_GAIN, 32'h0, 16, first, status, data);
      if (status != ST_DONE || data != 32'h1207)
        fail($sformatf("split: monitor read ended %s 0x%08h", status_name(status), data));
    end
    expect_reg(A_LINK_STATUS, 32'h3);

    // A read cancelled by another address, whose late result is dropped
    mon_run = 1'b0;
    repeat (2) @(negedge clk_ring);
    expect_frame(CMD_READ, A_REFERENCE_DELAY, 32'h0, ST_PENDING, "split: read to be cancelled");
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_PENDING, "split: read that cancels");
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_PENDING, "split: repeat with the monitor clock stopped");
    expect_reg(A_LINK_STATUS, 32'hB);
    mon_run = 1'b1;
    begin
      bit [7:0] first;
      split_access(CMD_READ, A_LOOP_GAIN, 32'h0, 16, first, status, data);
      if (status != ST_DONE || data != 32'h1207)
        fail($sformatf("split: read after cancellation ended %s 0x%08h, expected done 0x00001207",
                       status_name(status), data));
    end
    expect_monitor_register(A_REFERENCE_DELAY);

    // Core link, a read cancelled by a read of another address
    expect_frame(CMD_READ, A_CHIRP_COUNT, 32'h0, ST_PENDING, "split: core read to be cancelled");
    expect_frame(CMD_READ, A_OFFSET_Q, 32'h0, ST_PENDING, "split: core read that cancels");
    begin
      bit [7:0] first;
      split_access(CMD_READ, A_OFFSET_Q, 32'h0, 16, first, status, data);
      if (status != ST_DONE || data != dac.register_value(A_OFFSET_Q))
        fail($sformatf("split: core read after cancellation ended %s 0x%08h", status_name(status), data));
    end

    // Eight writes queue behind a stopped monitor clock, then busy
    mon_run = 1'b0;
    repeat (2) @(negedge clk_ring);
    for (int k = 1; k <= 8; k++) write_reg(A_REFERENCE_DELAY, 32'(k));
    write_reg(A_DITHER_AMPLITUDE0 + 1, 32'h123, ST_BUSY);
    expect_frame(CMD_READ, A_LOOP_GAIN, 32'h0, ST_BUSY, "split: read with the monitor FIFO full");
    expect_frame(CMD_TRACE, A_TRACE, 32'h0, ST_BUSY, "split: trace read with the monitor FIFO full");
    expect_reg(A_LINK_STATUS, 32'h3);
    expect_reg(A_SCRATCH, 32'hA5C3_0FF1);
    expect_core_register(A_GAIN_Q);
    mon_run = 1'b1;
    expect_reg(A_REFERENCE_DELAY, 32'h8);
    expect_monitor_register(A_DITHER_AMPLITUDE0 + 1);

    // Eight writes queue behind a stopped core clock, then busy
    core_run = 1'b0;
    repeat (2) @(negedge clk_ring);
    for (int k = 1; k <= 8; k++) write_reg(A_GAIN_I, 32'(k));
    write_reg(A_OFFSET_I, 32'h321, ST_BUSY);
    expect_frame(CMD_READ, A_GAIN_I, 32'h0, ST_BUSY, "split: read with the core FIFO full");
    expect_frame(CMD_TABLE, A_TABLE, 32'h0, ST_BUSY, "split: table write with the core FIFO full");
    expect_monitor_register(A_LOOP_GAIN);
    core_run = 1'b1;
    expect_reg(A_GAIN_I, 32'h8);
    expect_core_register(A_OFFSET_I);

    // Queued writes to different registers all take effect
    core_run = 1'b0;
    repeat (2) @(negedge clk_ring);
    for (int k = 0; k < 5; k++) write_reg(A_GAIN_I + 16'(k), 32'h1111 * 32'(k + 1));
    write_reg(A_PROFILE + 16'(32 * 2 + P_P0_LO), 32'h6666_0002);
    write_reg(A_PROFILE + 16'(32 * 6 + P_P0_LO), 32'h7777_0006);
    write_reg(A_PROFILE + 16'(32 * 6 + P_P0_HI), 32'h0000_0088);
    core_run = 1'b1;
    for (int k = 0; k < 5; k++) expect_core_register(A_GAIN_I + 16'(k));

    // Profile words read right after an access to another profile
    for (int k = 0; k < 16; k++) begin
      int p;
      p = (5 * k + 2) % 8;
      expect_core_register(A_PROFILE + 16'(32 * p + ((k < 8) ? P_P0_LO : P_P0_HI)));
      expect_core_register(A_PROFILE + 16'(32 * ((p + 3) % 8) + P_F0_LO));
    end

    // Frames for other blocks pass unchanged and are not acted on
    for (int block = 0; block < 16; block += 5) begin
      if (block == RING_ID) continue;
      frame(CMD_WRITE, 4'(block), A_SCRATCH, 32'hDEAD_0000 + 32'(block), status, data);
      frame(4'hC, 4'(block), 16'hBEEF, 32'h0123_4567, status, data);
    end
    expect_reg(A_SCRATCH, 32'hA5C3_0FF1);

    // A short frame is forwarded and not acted on
    ring.build(CMD_WRITE, 4'(RING_ID), A_SCRATCH, 32'h0000_0077, items);
    ring.stream(items, 5, replies);
    expect_reg(A_SCRATCH, 32'hA5C3_0FF1);

    // A long frame is acted on at byte 7 and its extra bytes pass unchanged
    ring.build(CMD_WRITE, 4'(RING_ID), A_SCRATCH, 32'h0000_0078, items);
    items[8] = 9'h1A5;
    items[9] = 9'h15A;
    ring.stream(items, 10, replies);
    if (replies[7][7:0] != ST_OK) fail($sformatf("split: long frame status %s", status_name(replies[7][7:0])));
    expect_reg(A_SCRATCH, 32'h78);

    // Frames one cycle apart
    ring.build(CMD_WRITE, 4'(RING_ID), A_SCRATCH, 32'h0101_0101, items);
    items[8] = 9'h000;
    begin
      logic [8:0] second [32];
      ring.build(CMD_READ, 4'(RING_ID), A_SCRATCH, 32'h0, second);
      for (int k = 0; k < 8; k++) items[9 + k] = second[k];
    end
    ring.stream(items, 17, replies);
    if (replies[7][7:0] != ST_OK || replies[16][7:0] != ST_OK ||
        {replies[15][7:0], replies[14][7:0], replies[13][7:0], replies[12][7:0]} != 32'h0101_0101)
      fail($sformatf("split: frames one cycle apart returned %s and %s 0x%02h%02h%02h%02h",
                     status_name(replies[7][7:0]), status_name(replies[16][7:0]), replies[15][7:0],
                     replies[14][7:0], replies[13][7:0], replies[12][7:0]));
    expect_reg(A_SCRATCH, 32'h0101_0101);
  endtask

  task automatic run_trace();
    bit [7:0] status;
    bit [31:0] data;
    bit [63:0] value;
    bit [63:0] previous;
    int amplitude [3];
    int kp;
    int ki;
    power_up();

    // Table entries for a chirp of constant field
    load_flat_entries();
    write_profile(0, flat_profile(1, 64));
    write_reg(A_OFFSET_I, 32'h1000);
    write_reg(A_OFFSET_Q, 32'hFFFF_F800);
    core_settle();

    // Loops updating every window of two cycles
    amplitude = '{100, 200, 300};
    kp = 3;
    ki = 1;
    monitor.mode = monitor.ADC_COUNTER;
    monitor.counter_step = 37;
    write_reg(A_DITHER_PERIOD, 32'h1111);
    for (int i = 0; i < 3; i++) write_reg(A_DITHER_AMPLITUDE0 + 16'(i), amplitude[i]);
    write_reg(A_LOOP_GAIN, 32'((ki << 8) | kp));
    write_reg(A_LOOP_CONTROL, 32'h47);

    // Start on chirp needs the armed bit
    write_reg(A_TRACE_CONTROL, 32'h4);
    trigger_next(0);
    dac.wait_idle();
    expect_reg(A_TRACE_STATUS, 32'h0);

    // Start now, and a trace read while the capture runs
    write_reg(A_TRACE_CONTROL, 32'h3);
    expect_reg(A_TRACE_CONTROL, 32'h1);
    expect_reg(A_TRACE_STATUS, 32'h1);
    trace_read(0, 0, 0, status, data);
    if (status != ST_BUSY) fail($sformatf("trace: read during capture ended %s, expected busy", status_name(status)));
    for (int k = 0; k < 100; k++) begin
      read_reg(A_TRACE_STATUS, data);
      if (data == 32'h2) break;
    end
    if (data != 32'h2) fail($sformatf("trace: capture not done, TRACE_STATUS 0x%08h", data));

    // Buffer 0 holds four samples a word behind the sample count
    for (int w = 0; w < 256; w += (w == 5) ? 246 : 1) begin
      trace_word(0, w, value);
      if (value[63:48] != 16'(4 * w))
        fail($sformatf("trace: buffer 0 word %0d holds count %0d, expected %0d", w, value[63:48], 4 * w));
      for (int k = 1; k < 4; k++)
        if (value[12 * k +: 12] != 12'(value[11:0] + 37 * k))
          fail($sformatf("trace: buffer 0 word %0d sample %0d is %0d after %0d", w, k, value[12 * k +: 12],
                         value[11:0]));
      if (w > 0 && w != 251 && value[11:0] != 12'(previous[47:36] + 37))
        fail($sformatf("trace: buffer 0 word %0d starts with %0d after %0d", w, value[11:0], previous[47:36]));
      previous = value;
    end

    // Error, integrator and word of each window in buffers 1 to 3 obey the loop update
    for (int b = 1; b < 4; b++) begin
      for (int w = 0; w < 256; w += (w == 5) ? 246 : 1) begin
        int error;
        int state;
        int word;
        int d;
        trace_word(b, w, value);
        error = int'({{8{value[63]}}, value[63:40]});
        state = int'(value[39:16]);
        word = int'(value[15:0]);
        d = amplitude[b - 1];
        if (word < d || word > 65535 - d || state < 256 * d || state > 256 * (65535 - d))
          fail($sformatf("trace: buffer %0d word %0d has W %0d S %0d outside the clamp", b, w, word, state));
        if (w > 0 && w != 251) begin
          int previous_state;
          int expected_state;
          int expected_word;
          previous_state = int'(previous[39:16]);
          expected_state = previous_state + (error >>> ki);
          if (expected_state < 256 * d) expected_state = 256 * d;
          if (expected_state > 256 * (65535 - d)) expected_state = 256 * (65535 - d);
          expected_word = (expected_state >>> 8) + (error >>> kp);
          if (expected_word < d) expected_word = d;
          if (expected_word > 65535 - d) expected_word = 65535 - d;
          if (state != expected_state || word != expected_word)
            fail($sformatf("trace: buffer %0d word %0d holds e %0d S %0d W %0d, expected S %0d W %0d after S %0d",
                           b, w, error, state, word, expected_state, expected_word, previous_state));
        end
        previous = value;
      end
    end

    // Start on chirp waits for the chirp, and disarming stops the capture
    write_reg(A_TRACE_CONTROL, 32'h0);
    write_reg(A_TRACE_CONTROL, 32'h5);
    expect_reg(A_TRACE_STATUS, 32'h0, 32'h1);
    trigger_next(0);
    dac.wait_idle();
    expect_reg(A_TRACE_STATUS, 32'h1, 32'h1);
    trace_read(0, 3, 1, status, data);
    if (status != ST_BUSY) fail($sformatf("trace: read during capture ended %s, expected busy", status_name(status)));
    write_reg(A_TRACE_CONTROL, 32'h0);
    expect_reg(A_TRACE_STATUS, 32'h0, 32'h1);
    write_reg(A_LOOP_CONTROL, 32'h0);
    expect_reg(A_CHIRP_COUNT, 2);
  endtask

  task automatic run_scan();
    real functional_half;
    int entries [8] = '{0, 1, 16, 32, 77, 128, 200, 255};
    power_up();
    foreach (entries[k]) begin
      table_write_done(0, entries[k], sine_word(entries[k]));
      table_write_done(1, entries[k], arcsine_word(entries[k], FULL_CODE_I));
      table_write_done(2, entries[k], arcsine_word(entries[k], FULL_CODE_Q));
    end
    write_profile(0, flat_profile(2, 1024, 1024));
    flat_offsets();
    core_settle();
    trigger_next(0);
    dac.wait_idle();

    // Shift random data through every chain with all clocks at the shift period
    dac.check_on = 1'b0;
    ring.check_on = 1'b0;
    monitor.check_on = 1'b0;
    monitor.dither_check = 1'b0;
    functional_half = core_half;
    core_half = 2.5;
    mon_half = 2.5;
    @(negedge clk_ring);
    scan_en = 1'b1;
    for (int k = 0; k < 300; k++) begin
      scan_in = 16'($urandom);
      @(negedge clk_ring);
    end

    // Every domain reset before functional use, from before the end of the shift
    rst_core_n = 1'b0;
    rst_mon_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(negedge clk_ring);
    scan_en = 1'b0;
    scan_in = 16'h0;
    core_half = functional_half;
    mon_half = 1.25;
    repeat (8) @(negedge clk_ring);
    dac.check_on = 1'b1;
    ring.check_on = 1'b1;
    monitor.check_on = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_rise = $realtime;
      end
      begin
        @(negedge clk_mon);
        rst_mon_n = 1'b1;
        mon_rise = $realtime;
      end
    join
    monitor_registers_reset();
    wait_links();
    check_reset_flags_cleared(3'b111);

    // Tables unchanged
    for (int m = 0; m < MACROS; m++) begin
      expect_table(m, entries[m % 8]);
      expect_table(m, entries[(m + 3) % 8]);
      expect_table(m, entries[(m + 6) % 8]);
    end
    write_profile(0, flat_profile(2, 1024, 1024));
    flat_offsets();
    core_settle();
    trigger_next(0);
    dac.wait_idle();
    expect_reg(A_CHIRP_COUNT, 1);
  endtask

  // Watchdog and run selection

  initial begin
    real period;
    realtime limit;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    limit = 1_000_000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit));
        $finish;
      end
    join_none
    case (test)
      "workload": run_workload();
      "boundary": run_boundary();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_mon": run_reset_mon();
      "reset_ring": run_reset_ring();
      "table": run_table();
      "bias": run_bias();
      "retrigger": run_retrigger();
      "split": run_split();
      "trace": run_trace();
      "scan": run_scan();
      default: fail($sformatf("unknown run %s", test));
    endcase
    $display("%s: %0d ring frames, %0d chirps, %0d core cycles, %0.1f ns", test, ring.frames, dac.chirps, dac.cycle,
             $realtime);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in run %s", failures, test);
    $finish;
  end

endmodule
