// Unit testbench of the ring interface with both links and behavioural far sides.
`timescale 1ns/1ps

module tb_ring;

  localparam logic [3:0] RING_ID = 4'd1;
  localparam int         LANES   = 8;

  localparam logic [3:0] CMD_WRITE       = 4'h1;
  localparam logic [3:0] CMD_READ        = 4'h2;
  localparam logic [3:0] CMD_TABLE_WRITE = 4'h3;
  localparam logic [3:0] CMD_TRACE_READ  = 4'h4;

  localparam logic [7:0] OK      = 8'h01;
  localparam logic [7:0] PENDING = 8'h02;
  localparam logic [7:0] DONE    = 8'h03;
  localparam logic [7:0] BUSY    = 8'h04;
  localparam logic [7:0] ABORTED = 8'h05;
  localparam logic [7:0] ERROR   = 8'h06;

  localparam real RING_PERIOD = 5.0;

  // clocks
  logic clk_core = 1'b0;
  logic clk_mon  = 1'b0;
  logic clk_ring = 1'b0;
  logic mon_clock_on = 1'b1;

  initial begin
    #0.113;
    forever #0.339 clk_core = ~clk_core;
  end

  initial begin
    #0.71;
    forever begin
      #1.25;
      if (mon_clock_on) clk_mon = ~clk_mon;
    end
  end

  initial begin
    #1.9;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // resets
  logic rst_core_n = 1'b0;
  logic rst_mon_n  = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core;
  logic rst_mon;
  logic rst_ring;

  lancelet_reset_sync #(.STAGES(3)) u_rst_core (.clk(clk_core), .rst_n_pin(rst_core_n), .rst(rst_core));
  lancelet_reset_sync #(.STAGES(2)) u_rst_mon  (.clk(clk_mon),  .rst_n_pin(rst_mon_n),  .rst(rst_mon));
  lancelet_reset_sync #(.STAGES(2)) u_rst_ring (.clk(clk_ring), .rst_n_pin(rst_ring_n), .rst(rst_ring));

  // ring pins
  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;

  // link wiring
  logic        core_req_push, mon_req_push;
  logic [2:0]  core_req_kind, mon_req_kind;
  logic [15:0] core_req_addr, mon_req_addr;
  logic [31:0] core_req_data, mon_req_data;
  logic        core_req_tag, mon_req_tag;
  logic        core_req_full, mon_req_full;
  logic        core_rsp_valid, mon_rsp_valid;
  logic        core_rsp_busy, mon_rsp_busy;
  logic [31:0] core_rsp_data, mon_rsp_data;
  logic        core_rsp_tag, mon_rsp_tag;
  logic        core_rsp_pop, mon_rsp_pop;
  logic        core_link_ready, mon_link_ready;
  logic        core_link_was_reset, mon_link_was_reset;
  logic        core_in_reset, mon_in_reset;

  logic        cf_req_valid, mf_req_valid;
  logic [2:0]  cf_req_kind, mf_req_kind;
  logic [15:0] cf_req_addr, mf_req_addr;
  logic [31:0] cf_req_data, mf_req_data;
  logic        cf_req_tag, mf_req_tag;
  logic        cf_req_pop, mf_req_pop;
  logic        cf_rsp_push, mf_rsp_push;
  logic        cf_rsp_busy, mf_rsp_busy;
  logic [31:0] cf_rsp_data, mf_rsp_data;
  logic        cf_rsp_tag, mf_rsp_tag;
  logic        cf_rsp_ready, mf_rsp_ready;
  logic        cf_link_ready, mf_link_ready;

  logic core_stall  = 1'b0;
  logic mon_stall   = 1'b0;
  logic core_refuse = 1'b0;
  logic mon_refuse  = 1'b0;

  lancelet_ring #(.RING_ID(RING_ID), .LANES(LANES)) u_ring (
    .clk                 (clk_ring),
    .rst                 (rst_ring),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .core_req_push       (core_req_push),
    .core_req_kind       (core_req_kind),
    .core_req_addr       (core_req_addr),
    .core_req_data       (core_req_data),
    .core_req_tag        (core_req_tag),
    .core_req_full       (core_req_full),
    .core_rsp_valid      (core_rsp_valid),
    .core_rsp_busy       (core_rsp_busy),
    .core_rsp_data       (core_rsp_data),
    .core_rsp_tag        (core_rsp_tag),
    .core_rsp_pop        (core_rsp_pop),
    .core_link_ready     (core_link_ready),
    .core_link_was_reset (core_link_was_reset),
    .core_in_reset       (core_in_reset),
    .mon_req_push        (mon_req_push),
    .mon_req_kind        (mon_req_kind),
    .mon_req_addr        (mon_req_addr),
    .mon_req_data        (mon_req_data),
    .mon_req_tag         (mon_req_tag),
    .mon_req_full        (mon_req_full),
    .mon_rsp_valid       (mon_rsp_valid),
    .mon_rsp_busy        (mon_rsp_busy),
    .mon_rsp_data        (mon_rsp_data),
    .mon_rsp_tag         (mon_rsp_tag),
    .mon_rsp_pop         (mon_rsp_pop),
    .mon_link_ready      (mon_link_ready),
    .mon_link_was_reset  (mon_link_was_reset),
    .mon_in_reset        (mon_in_reset)
  );

  lancelet_link #(.FAR_STAGES(3)) u_link_core (
    .ring_clk            (clk_ring),
    .ring_rst            (rst_ring),
    .ring_req_push       (core_req_push),
    .ring_req_kind       (core_req_kind),
    .ring_req_addr       (core_req_addr),
    .ring_req_data       (core_req_data),
    .ring_req_tag        (core_req_tag),
    .ring_req_full       (core_req_full),
    .ring_rsp_valid      (core_rsp_valid),
    .ring_rsp_busy       (core_rsp_busy),
    .ring_rsp_data       (core_rsp_data),
    .ring_rsp_tag        (core_rsp_tag),
    .ring_rsp_pop        (core_rsp_pop),
    .ring_link_ready     (core_link_ready),
    .ring_link_was_reset (core_link_was_reset),
    .ring_far_in_reset   (core_in_reset),
    .far_clk             (clk_core),
    .far_rst             (rst_core),
    .far_req_valid       (cf_req_valid),
    .far_req_kind        (cf_req_kind),
    .far_req_addr        (cf_req_addr),
    .far_req_data        (cf_req_data),
    .far_req_tag         (cf_req_tag),
    .far_req_pop         (cf_req_pop),
    .far_rsp_push        (cf_rsp_push),
    .far_rsp_busy        (cf_rsp_busy),
    .far_rsp_data        (cf_rsp_data),
    .far_rsp_tag         (cf_rsp_tag),
    .far_rsp_ready       (cf_rsp_ready),
    .far_link_ready      (cf_link_ready)
  );

  lancelet_link #(.FAR_STAGES(2)) u_link_mon (
    .ring_clk            (clk_ring),
    .ring_rst            (rst_ring),
    .ring_req_push       (mon_req_push),
    .ring_req_kind       (mon_req_kind),
    .ring_req_addr       (mon_req_addr),
    .ring_req_data       (mon_req_data),
    .ring_req_tag        (mon_req_tag),
    .ring_req_full       (mon_req_full),
    .ring_rsp_valid      (mon_rsp_valid),
    .ring_rsp_busy       (mon_rsp_busy),
    .ring_rsp_data       (mon_rsp_data),
    .ring_rsp_tag        (mon_rsp_tag),
    .ring_rsp_pop        (mon_rsp_pop),
    .ring_link_ready     (mon_link_ready),
    .ring_link_was_reset (mon_link_was_reset),
    .ring_far_in_reset   (mon_in_reset),
    .far_clk             (clk_mon),
    .far_rst             (rst_mon),
    .far_req_valid       (mf_req_valid),
    .far_req_kind        (mf_req_kind),
    .far_req_addr        (mf_req_addr),
    .far_req_data        (mf_req_data),
    .far_req_tag         (mf_req_tag),
    .far_req_pop         (mf_req_pop),
    .far_rsp_push        (mf_rsp_push),
    .far_rsp_busy        (mf_rsp_busy),
    .far_rsp_data        (mf_rsp_data),
    .far_rsp_tag         (mf_rsp_tag),
    .far_rsp_ready       (mf_rsp_ready),
    .far_link_ready      (mf_link_ready)
  );

  ring_far_model #(.LATENCY(6), .REGISTER_POP(1)) u_far_core (
    .clk            (clk_core),
    .rst            (rst_core),
    .far_req_valid  (cf_req_valid),
    .far_req_kind   (cf_req_kind),
    .far_req_addr   (cf_req_addr),
    .far_req_data   (cf_req_data),
    .far_req_tag    (cf_req_tag),
    .far_req_pop    (cf_req_pop),
    .far_rsp_push   (cf_rsp_push),
    .far_rsp_busy   (cf_rsp_busy),
    .far_rsp_data   (cf_rsp_data),
    .far_rsp_tag    (cf_rsp_tag),
    .far_rsp_ready  (cf_rsp_ready),
    .far_link_ready (cf_link_ready),
    .stall          (core_stall),
    .refuse         (core_refuse)
  );

  ring_far_model #(.LATENCY(2), .REGISTER_POP(0)) u_far_mon (
    .clk            (clk_mon),
    .rst            (rst_mon),
    .far_req_valid  (mf_req_valid),
    .far_req_kind   (mf_req_kind),
    .far_req_addr   (mf_req_addr),
    .far_req_data   (mf_req_data),
    .far_req_tag    (mf_req_tag),
    .far_req_pop    (mf_req_pop),
    .far_rsp_push   (mf_rsp_push),
    .far_rsp_busy   (mf_rsp_busy),
    .far_rsp_data   (mf_rsp_data),
    .far_rsp_tag    (mf_rsp_tag),
    .far_rsp_ready  (mf_rsp_ready),
    .far_link_ready (mf_link_ready),
    .stall          (mon_stall),
    .refuse         (mon_refuse)
  );

  // every word through each FIFO path, in order and once
  ring_transfer_check #(.WIDTH(52)) u_core_req_check (
    .wr_clk   (clk_ring),
    .wr_clear (u_link_core.u_req_fifo.wr_clear),
    .wr_fire  (u_link_core.u_req_fifo.push_ok),
    .wr_data  (u_link_core.u_req_fifo.wr_data),
    .rd_clk   (clk_core),
    .rd_fire  (u_link_core.u_req_fifo.pop_ok),
    .rd_data  (u_link_core.u_req_fifo.rd_data)
  );
  ring_transfer_check #(.WIDTH(34)) u_core_rsp_check (
    .wr_clk   (clk_core),
    .wr_clear (u_link_core.u_rsp_fifo.wr_clear),
    .wr_fire  (u_link_core.u_rsp_fifo.push_ok),
    .wr_data  (u_link_core.u_rsp_fifo.wr_data),
    .rd_clk   (clk_ring),
    .rd_fire  (u_link_core.u_rsp_fifo.pop_ok),
    .rd_data  (u_link_core.u_rsp_fifo.rd_data)
  );
  ring_transfer_check #(.WIDTH(52)) u_mon_req_check (
    .wr_clk   (clk_ring),
    .wr_clear (u_link_mon.u_req_fifo.wr_clear),
    .wr_fire  (u_link_mon.u_req_fifo.push_ok),
    .wr_data  (u_link_mon.u_req_fifo.wr_data),
    .rd_clk   (clk_mon),
    .rd_fire  (u_link_mon.u_req_fifo.pop_ok),
    .rd_data  (u_link_mon.u_req_fifo.rd_data)
  );
  ring_transfer_check #(.WIDTH(34)) u_mon_rsp_check (
    .wr_clk   (clk_mon),
    .wr_clear (u_link_mon.u_rsp_fifo.wr_clear),
    .wr_fire  (u_link_mon.u_rsp_fifo.push_ok),
    .wr_data  (u_link_mon.u_rsp_fifo.wr_data),
    .rd_clk   (clk_ring),
    .rd_fire  (u_link_mon.u_rsp_fifo.pop_ok),
    .rd_data  (u_link_mon.u_rsp_fifo.rd_data)
  );

  // chirp-start toggle crossing, core to monitor
  logic chirp_pulse = 1'b0;
  logic chirp_seen;
  int   chirp_count = 0;

  lancelet_toggle_sync u_chirp_sync (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_pulse (chirp_pulse),
    .dst_clk   (clk_mon),
    .dst_rst   (rst_mon),
    .dst_pulse (chirp_seen)
  );

  always @(posedge clk_mon) begin
    if (chirp_seen) chirp_count++;
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ring edge count and output record, sampled 1 ns after each edge
  int         edge_count = 0;
  logic [8:0] out_log [int];
  logic       rst_ring_log [int];

  always @(posedge clk_ring) begin
    edge_count++;
    #1;
    out_log[edge_count]      = {ring_out_frame, ring_out_data};
    rst_ring_log[edge_count] = rst_ring;
  end

  task automatic wait_edge(input int e);
    while (edge_count < e) @(negedge clk_ring);
  endtask

  // Sends the bytes from the next falling edge on, so byte 0 is captured at the returned edge.
  task automatic send(input logic [7:0] bytes[$], output int first, input int at = 0);
    @(negedge clk_ring);
    while (at != 0 && edge_count < at - 1) @(negedge clk_ring);
    first = edge_count + 1;
    foreach (bytes[i]) begin
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[i];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = 8'($urandom);
  endtask

  typedef logic [7:0] bytes_t [$];

  function automatic bytes_t frame_bytes(input logic [3:0] cmd, input logic [15:0] addr,
                                         input logic [31:0] data, input logic [3:0] block);
    logic [7:0] header;
    header = {cmd, block};
    frame_bytes = {};
    frame_bytes.push_back(header);
    frame_bytes.push_back(addr[7:0]);
    frame_bytes.push_back(addr[15:8]);
    frame_bytes.push_back(data[7:0]);
    frame_bytes.push_back(data[15:8]);
    frame_bytes.push_back(data[23:16]);
    frame_bytes.push_back(data[31:24]);
    frame_bytes.push_back(8'h00);
  endfunction

  // Checks the forwarded copy of a frame that started at edge first: byte i leaves at edge first+i+2.
  task automatic check_forward(input int first, input logic [7:0] sent[$], input bit ours,
                               input string what, output logic [7:0] got[$]);
    int n = sent.size();
    wait_edge(first + n + 3);
    got = {};
    for (int i = 0; i < n; i++) begin
      logic [8:0] o = out_log[first + i + 2];
      got.push_back(o[7:0]);
      check(o[8] == 1'b1, $sformatf("%s: frame flag of byte %0d", what, i));
      if (!ours || i < 3 || i > 7) begin
        check(o[7:0] == sent[i], $sformatf("%s: byte %0d forwarded %02h, sent %02h", what, i, o[7:0], sent[i]));
      end
    end
    check(out_log[first + n + 2][8] == 1'b0, $sformatf("%s: frame flag after the last byte", what));
    check(out_log[first + 1][8] == 1'b0, $sformatf("%s: frame flag before byte 0", what));
  endtask

  task automatic access_body(input logic [3:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] rdata, input int at = 0);
    logic [7:0] sent[$];
    logic [7:0] got[$];
    int first;
    sent = frame_bytes(cmd, addr, data, RING_ID);
    send(sent, first, at);
    check(at == 0 || first == at, $sformatf("byte 0 captured at edge %0d, wanted %0d", first, at));
    check_forward(first, sent, 1'b1, $sformatf("frame %0h@%04h", cmd, addr), got);
    rdata  = {got[6], got[5], got[4], got[3]};
    status = got[7];
  endtask

  // One process runs every access frame, so the frame checks are built once.
  logic [3:0]  server_cmd;
  logic [15:0] server_addr;
  logic [31:0] server_data;
  int          server_at;
  logic [7:0]  server_status;
  logic [31:0] server_rdata;
  bit          server_go   = 1'b0;
  bit          server_done = 1'b0;

  initial begin
    forever begin
      wait (server_go);
      server_go = 1'b0;
      access_body(server_cmd, server_addr, server_data, server_status, server_rdata, server_at);
      server_done = 1'b1;
    end
  end

  task automatic access(input logic [3:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] rdata, input int at = 0);
    server_cmd  = cmd;
    server_addr = addr;
    server_data = data;
    server_at   = at;
    server_done = 1'b0;
    server_go   = 1'b1;
    wait (server_done);
    status = server_status;
    rdata  = server_rdata;
  endtask

  task automatic expect_access_body(input logic [3:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                               input logic [7:0] want, input string what);
    logic [7:0]  status;
    logic [31:0] rdata;
    access(cmd, addr, data, status, rdata);
    check(status == want, $sformatf("%s: status %02h, expected %02h", what, status, want));
    if (want != DONE && !(want == OK && cmd == CMD_READ)) begin
      check(rdata == 32'd0, $sformatf("%s: data bytes %08h, expected zero", what, rdata));
    end
  endtask

  task automatic expect_read_body(input logic [15:0] addr, input logic [31:0] want, input string what,
                             input int at = 0);
    logic [7:0]  status;
    logic [31:0] rdata;
    access(CMD_READ, addr, 32'd0, status, rdata, at);
    check(status == OK, $sformatf("%s: status %02h", what, status));
    check(rdata == want, $sformatf("%s: read %08h, expected %08h", what, rdata, want));
  endtask

  // Repeats a split access until it leaves pending.
  task automatic split(input logic [3:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                       output logic [7:0] status, output logic [31:0] rdata, output int tries);
    tries = 0;
    do begin
      access(cmd, addr, data, status, rdata);
      tries++;
    end while (status == PENDING && tries < 40);
  endtask

  task automatic expect_split_body(input logic [3:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                              input logic [7:0] want, input logic [31:0] want_data, input string what,
                              input bit fresh = 1'b1);
    logic [7:0]  status;
    logic [31:0] rdata;
    int          tries;
    split(cmd, addr, data, status, rdata, tries);
    check(!fresh || tries > 1, $sformatf("%s: first frame returned pending", what));
    check(status == want, $sformatf("%s: final status %02h, expected %02h", what, status, want));
    check(rdata == want_data, $sformatf("%s: data %08h, expected %08h", what, rdata, want_data));
  endtask


  // Expectation server: the checks of each kind are built once.
  typedef enum int {EXPECT_ACCESS, EXPECT_READ, EXPECT_SPLIT} expect_kind_t;
  expect_kind_t expect_kind;
  logic [3:0]   expect_cmd;
  logic [15:0]  expect_addr;
  logic [31:0]  expect_data;
  logic [7:0]   expect_status;
  logic [31:0]  expect_value;
  string        expect_what;
  int           expect_at;
  bit           expect_fresh;
  bit           expect_go   = 1'b0;
  bit           expect_done = 1'b0;

  initial begin
    forever begin
      wait (expect_go);
      expect_go = 1'b0;
      case (expect_kind)
        EXPECT_ACCESS: expect_access_body(expect_cmd, expect_addr, expect_data, expect_status, expect_what);
        EXPECT_READ:   expect_read_body(expect_addr, expect_value, expect_what, expect_at);
        default:       expect_split_body(expect_cmd, expect_addr, expect_data, expect_status, expect_value,
                                         expect_what, expect_fresh);
      endcase
      expect_done = 1'b1;
    end
  end

  task automatic run_expect(input expect_kind_t kind, input logic [3:0] cmd, input logic [15:0] addr,
                            input logic [31:0] data, input logic [7:0] want, input logic [31:0] value,
                            input string what, input int at, input bit fresh);
    expect_kind   = kind;
    expect_cmd    = cmd;
    expect_addr   = addr;
    expect_data   = data;
    expect_status = want;
    expect_value  = value;
    expect_what   = what;
    expect_at     = at;
    expect_fresh  = fresh;
    expect_done   = 1'b0;
    expect_go     = 1'b1;
    wait (expect_done);
  endtask

  task automatic expect_access(input logic [3:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                               input logic [7:0] want, input string what);
    run_expect(EXPECT_ACCESS, cmd, addr, data, want, 32'd0, what, 0, 1'b0);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string what,
                             input int at = 0);
    run_expect(EXPECT_READ, CMD_READ, addr, 32'd0, OK, want, what, at, 1'b0);
  endtask

  task automatic expect_split(input logic [3:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                              input logic [7:0] want, input logic [31:0] want_data, input string what,
                              input bit fresh = 1'b1);
    run_expect(EXPECT_SPLIT, cmd, addr, data, want, want_data, what, 0, fresh);
  endtask

  // Waits for the falling edge before the first ring edge at or after t, so send() captures byte 0 there.
  task automatic align_byte0(input realtime t);
    @(negedge clk_ring);
    while ($realtime + RING_PERIOD / 2.0 < t) @(negedge clk_ring);
  endtask

  // time from a far reset pin rising to the ring side of its link being ready
  realtime core_release_at = -1.0;
  realtime mon_release_at  = -1.0;
  real     core_ready_worst = 0.0;
  real     mon_ready_worst  = 0.0;

  always @(posedge core_link_ready) begin
    if (core_release_at >= 0.0) begin
      real cycles;
      cycles = ($realtime - core_release_at) / RING_PERIOD;
      if (cycles > core_ready_worst) core_ready_worst = cycles;
      core_release_at = -1.0;
    end
  end

  always @(posedge mon_link_ready) begin
    if (mon_release_at >= 0.0) begin
      real cycles;
      cycles = ($realtime - mon_release_at) / RING_PERIOD;
      if (cycles > mon_ready_worst) mon_ready_worst = cycles;
      mon_release_at = -1.0;
    end
  end

  // time from the ring reset pin rising to both links being ready
  realtime ring_release_at = -1.0;
  real     ring_ready_worst = 0.0;

  always @(posedge clk_ring) begin
    if (ring_release_at >= 0.0 && rst_ring_n && core_link_ready && mon_link_ready) begin
      real cycles;
      cycles = ($realtime - ring_release_at) / RING_PERIOD;
      if (cycles > ring_ready_worst) ring_ready_worst = cycles;
      ring_release_at = -1.0;
    end
  end

  // No response may reach the ring for a split access other than the one outstanding.
  int core_taken = 0;
  int mon_taken  = 0;

  always @(posedge clk_ring) begin
    if (u_ring.result_take[0]) core_taken++;
    if (u_ring.result_take[1]) mon_taken++;
  end

  // tests
  logic [7:0]  status;
  logic [31:0] rdata;
  int          tries;
  int          first;
  int          mark;
  logic [7:0]  got[$];

  task automatic test_basic();
    expect_read(16'h0000, {8'h00, 8'(LANES), 8'h01, 8'h4C}, "ID");
    expect_read(16'h0001, 32'd4, "RESET_FLAGS after power-up, ring released last");
    expect_access(CMD_WRITE, 16'h0001, 32'h0000_0007, OK, "RESET_FLAGS clear");
    expect_read(16'h0001, 32'd0, "RESET_FLAGS cleared");
    expect_access(CMD_WRITE, 16'h0003, 32'hDEAD_BEEF, OK, "SCRATCH write");
    expect_read(16'h0003, 32'hDEAD_BEEF, "SCRATCH read");
    expect_read(16'h0002, 32'h0000_0003, "LINK_STATUS idle");
  endtask

  task automatic test_other_block();
    logic [7:0] sent[$];
    for (int b = 0; b < 16; b++) begin
      if (b == RING_ID) continue;
      sent = frame_bytes(CMD_WRITE, 16'h0003, 32'h1111_0000 + b, 4'(b));
      send(sent, first);
      check_forward(first, sent, 1'b0, $sformatf("block %0d frame", b), got);
    end
    sent = frame_bytes(CMD_READ, 16'h0000, 32'h1234_5678, 4'(RING_ID + 1));
    send(sent, first);
    check_forward(first, sent, 1'b0, "other block read", got);
    expect_read(16'h0003, 32'hDEAD_BEEF, "SCRATCH untouched by other blocks");
  endtask

  task automatic test_short_and_long();
    logic [7:0] sent[$];
    // short writes are forwarded with zero data bytes and not acted on
    for (int n = 1; n < 8; n++) begin
      sent = frame_bytes(CMD_WRITE, 16'h0003, 32'h5555_0000 + n, RING_ID);
      sent = sent[0:n-1];
      send(sent, first);
      check_forward(first, sent, 1'b1, $sformatf("%0d-byte write", n), got);
      for (int i = 3; i < n; i++) begin
        check(got[i] == 8'h00, $sformatf("%0d-byte write: data byte %0d is %02h", n, i, got[i]));
      end
    end
    expect_read(16'h0003, 32'hDEAD_BEEF, "SCRATCH untouched by short frames");

    // a short read already carries the read data
    sent = frame_bytes(CMD_READ, 16'h0000, 32'd0, RING_ID);
    sent = sent[0:5];
    send(sent, first);
    check_forward(first, sent, 1'b1, "6-byte read", got);
    check(got[3] == 8'h4C && got[4] == 8'h01 && got[5] == 8'(LANES), "6-byte read carries ID bytes");

    // short split frames start nothing
    mark = u_far_core.log_q.size();
    sent = frame_bytes(CMD_READ, 16'h1100, 32'd0, RING_ID);
    sent = sent[0:6];
    send(sent, first);
    check_forward(first, sent, 1'b1, "7-byte core read", got);
    repeat (10) @(negedge clk_ring);
    check(u_far_core.log_q.size() == mark, "7-byte core read sent nothing to the core");
    check(u_ring.out_valid_q == 2'b00, "7-byte core read left nothing outstanding");

    // a long frame is acted on at its eighth byte and the rest passes unchanged
    sent = frame_bytes(CMD_WRITE, 16'h0003, 32'h0BAD_CAFE, RING_ID);
    sent.push_back(8'hA5);
    sent.push_back(8'h5A);
    sent.push_back(8'h00);
    send(sent, first);
    check_forward(first, sent, 1'b1, "11-byte write", got);
    check(got[7] == OK, "11-byte write status");
    check(got[3] == 8'h00 && got[6] == 8'h00, "11-byte write data bytes zero");
    expect_read(16'h0003, 32'h0BAD_CAFE, "SCRATCH after long frame");

    // short frame for another block
    sent = frame_bytes(CMD_WRITE, 16'h0003, 32'h7777_7777, 4'(RING_ID + 3));
    sent = sent[0:4];
    send(sent, first);
    check_forward(first, sent, 1'b0, "5-byte frame for another block", got);
  endtask

  task automatic test_back_to_back();
    logic [7:0] frames[4][$];
    int         starts[4];
    frames[0] = frame_bytes(CMD_WRITE, 16'h0003, 32'h0000_0011, RING_ID);
    frames[1] = frame_bytes(CMD_READ,  16'h0003, 32'h0000_0000, RING_ID);
    frames[2] = frame_bytes(CMD_WRITE, 16'h0003, 32'h0000_0022, RING_ID);
    frames[3] = frame_bytes(CMD_READ,  16'h0003, 32'h0000_0000, RING_ID);
    for (int f = 0; f < 4; f++) begin
      send(frames[f], starts[f]);
    end
    for (int f = 0; f < 4; f++) begin
      check(f == 0 || starts[f] == starts[f-1] + 9, "frames one idle cycle apart");
      check_forward(starts[f], frames[f], 1'b1, $sformatf("back-to-back frame %0d", f), got);
      check(got[7] == OK, $sformatf("back-to-back frame %0d status", f));
      if (f == 1) check({got[6], got[5], got[4], got[3]} == 32'h11, "back-to-back read sees the write before it");
      if (f == 3) check({got[6], got[5], got[4], got[3]} == 32'h22, "back-to-back read sees the second write");
    end
  endtask

  task automatic test_errors();
    logic [15:0] bad_write[$] = '{16'h0000, 16'h0002, 16'h0004, 16'h1106, 16'h1107, 16'h1200, 16'h200D,
                                   16'h2007, 16'h200B, 16'h200E, 16'h3000, 16'h4000, 16'h5000, 16'hFFFF};
    logic [15:0] bad_read[$]  = '{16'h0004, 16'h1107, 16'h1108, 16'h2007, 16'h200B, 16'h200E,
                                   16'h3000, 16'h6000, 16'h8000};
    expect_access(4'h0, 16'h0000, 32'd0, ERROR, "command 0");
    expect_access(4'h5, 16'h0000, 32'd0, ERROR, "command 5");
    expect_access(4'hF, 16'h1100, 32'd0, ERROR, "command F");
    foreach (bad_write[i]) expect_access(CMD_WRITE, bad_write[i], 32'h1, ERROR, $sformatf("write %04h", bad_write[i]));
    foreach (bad_read[i])  expect_access(CMD_READ, bad_read[i], 32'h0, ERROR, $sformatf("read %04h", bad_read[i]));
    expect_access(CMD_TABLE_WRITE, 16'h4300, 32'h1, ERROR, "table write 4300");
    expect_access(CMD_TABLE_WRITE, 16'h3FFF, 32'h1, ERROR, "table write 3FFF");
    expect_access(CMD_TABLE_WRITE, 16'h1000, 32'h1, ERROR, "table write 1000");
    expect_access(CMD_TRACE_READ, 16'h3800, 32'h0, ERROR, "trace read 3800");
    expect_access(CMD_TRACE_READ, 16'h2FFF, 32'h0, ERROR, "trace read 2FFF");
    expect_access(CMD_TRACE_READ, 16'h0000, 32'h0, ERROR, "trace read 0000");
    check(u_ring.out_valid_q == 2'b00, "errors start no split access");
    expect_read(16'h0003, 32'h0000_0022, "SCRATCH untouched by errors");
  endtask

  task automatic test_posted_order();
    logic [31:0] core_values[$] = '{32'hA1, 32'hA2, 32'hA3, 32'hA4, 32'hA5};
    int cm, mm;
    ring_tb_pkg::request_t r;
    cm = u_far_core.log_q.size();
    mm = u_far_mon.log_q.size();
    foreach (core_values[i]) begin
      expect_access(CMD_WRITE, 16'h1100, core_values[i], OK, "core posted write");
      expect_access(CMD_WRITE, 16'h1000 + 16'(i), 32'h100 + i, OK, "core profile write");
      expect_access(CMD_WRITE, 16'h2001, 32'h200 + i, OK, "monitor posted write");
    end
    repeat (20) @(negedge clk_ring);
    check(u_far_core.log_q.size() == cm + 10, "core received every posted write once");
    check(u_far_mon.log_q.size() == mm + 5, "monitor received every posted write once");
    for (int i = 0; i < 5; i++) begin
      r = u_far_core.log_q[cm + 2 * i];
      check(r.kind == 3'd0 && r.addr == 16'h1100 && r.data == core_values[i], "core writes in frame order");
      r = u_far_core.log_q[cm + 2 * i + 1];
      check(r.kind == 3'd0 && r.addr == 16'h1000 + 16'(i) && r.data == 32'h100 + i, "core profile writes in order");
      r = u_far_mon.log_q[mm + i];
      check(r.kind == 3'd0 && r.addr == 16'h2001 && r.data == 32'h200 + i, "monitor writes in frame order");
    end
    expect_split(CMD_READ, 16'h1100, 32'd0, DONE, 32'hA5, "core read after writes");
    expect_split(CMD_READ, 16'h2001, 32'd0, DONE, 32'h204, "monitor read after writes");
  endtask

  task automatic test_split();
    expect_split(CMD_TABLE_WRITE, 16'h4105, 32'h1234_ABCD, DONE, 32'd0, "table write");
    expect_split(CMD_READ, 16'h4105, 32'd0, DONE, 32'h1234_ABCD, "table read back");
    expect_split(CMD_READ, 16'h5FFF, 32'd0, DONE, {16'hAB00 ^ 16'h5F00, 16'h5FFF}, "last table word");
    expect_split(CMD_TRACE_READ, 16'h37FF, 32'd0, DONE, 32'h7ACE_37FF, "trace read");
    expect_access(CMD_READ, 16'h1101, 32'd0, PENDING, "fresh read after done starts again");
    expect_split(CMD_READ, 16'h1101, 32'd0, DONE, 32'd0, "repeat completes", 1'b0);

    // outstanding bit and pending data
    core_stall = 1'b1;
    expect_access(CMD_READ, 16'h1000, 32'd0, PENDING, "read held by the core");
    expect_read(16'h0002, 32'h0000_0007, "LINK_STATUS with a core access outstanding");
    expect_access(CMD_READ, 16'h1000, 32'd0, PENDING, "repeat while held");
    expect_access(CMD_WRITE, 16'h0003, 32'h0000_0033, OK, "ring write keeps the access");
    expect_access(CMD_READ, 16'h0003, 32'd0, OK, "ring read keeps the access");
    core_stall = 1'b0;
    expect_split(CMD_READ, 16'h1000, 32'd0, DONE, 32'h100, "held read completes", 1'b0);
    expect_read(16'h0002, 32'h0000_0003, "LINK_STATUS after done");

    // refused accesses
    core_refuse = 1'b1;
    mon_refuse  = 1'b1;
    expect_split(CMD_TABLE_WRITE, 16'h4001, 32'h55, BUSY, 32'd0, "refused table write");
    expect_split(CMD_READ, 16'h4001, 32'd0, BUSY, 32'd0, "refused table read");
    expect_split(CMD_TRACE_READ, 16'h3001, 32'd0, BUSY, 32'd0, "refused trace read");
    expect_read(16'h0002, 32'h0000_0003, "refusal clears the access");
    core_refuse = 1'b0;
    mon_refuse  = 1'b0;
    expect_split(CMD_READ, 16'h4001, 32'd0, DONE, {16'hAB00 ^ 16'h4000, 16'h4001}, "table read after refusal");
  endtask

  task automatic test_cancel();
    int cm;
    ring_tb_pkg::request_t r;
    int taken;

    // core, cancelled access answered after the new one started
    expect_access(CMD_WRITE, 16'h1102, 32'hB0B0, OK, "preset B");
    expect_access(CMD_WRITE, 16'h1103, 32'hC0C0, OK, "preset C");
    repeat (10) @(negedge clk_ring);
    core_stall = 1'b1;
    cm = u_far_core.log_q.size();
    taken = core_taken;
    expect_access(CMD_READ, 16'h1102, 32'd0, PENDING, "read B starts");
    expect_access(CMD_READ, 16'h1103, 32'd0, PENDING, "read C cancels B");
    core_stall = 1'b0;
    repeat (20) @(negedge clk_ring);
    check(u_far_core.log_q.size() == cm + 2, "both reads reached the core once");
    check(core_taken == taken + 1, "only the result of C was kept");
    expect_split(CMD_READ, 16'h1103, 32'd0, DONE, 32'hC0C0, "C returns its own data", 1'b0);
    cm = u_far_core.log_q.size();
    expect_access(CMD_READ, 16'h1102, 32'd0, PENDING, "B was forgotten and starts again");
    expect_split(CMD_READ, 16'h1102, 32'd0, DONE, 32'hB0B0, "B returns its own data", 1'b0);

    // monitor clock stopped: three accesses, the first and the last carry the same tag
    expect_access(CMD_WRITE, 16'h2002, 32'h0222, OK, "preset 2002");
    expect_access(CMD_WRITE, 16'h2003, 32'h0333, OK, "preset 2003");
    expect_access(CMD_WRITE, 16'h2004, 32'h0444, OK, "preset 2004");
    repeat (10) @(negedge clk_ring);
    mon_clock_on = 1'b0;
    taken = mon_taken;
    expect_access(CMD_READ, 16'h2002, 32'd0, PENDING, "read 2002");
    expect_access(CMD_READ, 16'h2003, 32'd0, PENDING, "read 2003 cancels it");
    expect_access(CMD_READ, 16'h2004, 32'd0, PENDING, "read 2004 cancels that");
    mon_clock_on = 1'b1;
    repeat (20) @(negedge clk_ring);
    check(mon_taken == taken + 1, "only the last monitor result was kept");
    expect_split(CMD_READ, 16'h2004, 32'd0, DONE, 32'h0444, "2004 returns its own data, not 2002's", 1'b0);
  endtask

  task automatic test_fifo_full();
    int mm;
    ring_tb_pkg::request_t r;
    repeat (10) @(negedge clk_ring);
    mon_clock_on = 1'b0;
    mm = u_far_mon.log_q.size();
    for (int i = 0; i < 8; i++) begin
      expect_access(CMD_WRITE, 16'h2005, 32'h50 + i, OK, $sformatf("queued write %0d", i));
    end
    expect_access(CMD_WRITE, 16'h2005, 32'h99, BUSY, "ninth write is refused");
    expect_access(CMD_READ, 16'h2005, 32'h0, BUSY, "read with the FIFO full");
    expect_access(CMD_TRACE_READ, 16'h3000, 32'h0, BUSY, "trace read with the FIFO full");
    expect_access(CMD_WRITE, 16'h1104, 32'h0404, OK, "core write goes on");
    expect_split(CMD_READ, 16'h1104, 32'd0, DONE, 32'h0404, "core read goes on");
    expect_access(CMD_WRITE, 16'h0003, 32'h0000_0044, OK, "ring write goes on");
    expect_read(16'h0002, 32'h0000_0003, "monitor link still ready while full");
    mon_clock_on = 1'b1;
    repeat (20) @(negedge clk_ring);
    check(u_far_mon.log_q.size() == mm + 8, "eight queued writes delivered");
    for (int i = 0; i < 8; i++) begin
      r = u_far_mon.log_q[mm + i];
      check(r.addr == 16'h2005 && r.data == 32'h50 + i, "queued writes in order");
    end
    expect_split(CMD_READ, 16'h2005, 32'd0, DONE, 32'h57, "last queued write wins");
  endtask

  task automatic pulse_core_reset(input realtime width);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
    core_release_at = $realtime;
  endtask

  task automatic pulse_mon_reset(input realtime width);
    rst_mon_n = 1'b0;
    #(width);
    rst_mon_n = 1'b1;
    mon_release_at = $realtime;
  endtask

  // A core or monitor access whose byte 0 is captured 16 ring cycles after the pin rises.
  task automatic first_access_core(input string what);
    realtime t = core_release_at;
    align_byte0(t + 16.0 * RING_PERIOD);
    expect_access(CMD_WRITE, 16'h1101, 32'h0000_C0DE, OK, {what, ": first core write"});
    expect_split(CMD_READ, 16'h1101, 32'd0, DONE, 32'h0000_C0DE, {what, ": core read back"});
  endtask

  task automatic first_access_mon(input string what);
    realtime t = mon_release_at;
    align_byte0(t + 16.0 * RING_PERIOD);
    expect_access(CMD_READ, 16'h2006, 32'd0, PENDING, {what, ": first monitor read"});
    expect_split(CMD_READ, 16'h2006, 32'd0, DONE, 32'd0, {what, ": monitor read completes"}, 1'b0);
  endtask

  task automatic test_domain_in_reset();
    rst_core_n = 1'b0;
    repeat (6) @(negedge clk_ring);
    expect_access(CMD_WRITE, 16'h1100, 32'h1, BUSY, "write in core reset");
    expect_access(CMD_READ, 16'h1100, 32'h0, BUSY, "read in core reset");
    expect_access(CMD_TABLE_WRITE, 16'h4000, 32'h0, BUSY, "table write in core reset");
    expect_read(16'h0002, 32'h0000_0002, "LINK_STATUS in core reset");
    expect_read(16'h0001, 32'h0000_0001, "RESET_FLAGS in core reset");
    expect_access(CMD_WRITE, 16'h0001, 32'h7, OK, "clear flags in core reset");
    expect_read(16'h0001, 32'h0000_0001, "core flag stays while in reset");
    rst_core_n = 1'b1;
    core_release_at = $realtime;
    first_access_core("core reset held");
    expect_access(CMD_WRITE, 16'h0001, 32'h1, OK, "clear core flag");
    expect_read(16'h0001, 32'h0000_0000, "core flag cleared");

    rst_mon_n = 1'b0;
    repeat (6) @(negedge clk_ring);
    expect_access(CMD_WRITE, 16'h2001, 32'h1, BUSY, "write in monitor reset");
    expect_access(CMD_TRACE_READ, 16'h3000, 32'h0, BUSY, "trace read in monitor reset");
    expect_read(16'h0002, 32'h0000_0001, "LINK_STATUS in monitor reset");
    expect_read(16'h0001, 32'h0000_0002, "RESET_FLAGS in monitor reset");
    rst_mon_n = 1'b1;
    mon_release_at = $realtime;
    first_access_mon("monitor reset held");
    expect_access(CMD_WRITE, 16'h0001, 32'h2, OK, "clear monitor flag");
    expect_read(16'h0001, 32'h0000_0000, "monitor flag cleared");
  endtask

  // DR-08: a far reset with posted writes queued and a split read outstanding.
  task automatic test_far_reset_queued();
    int cm, mm;
    ring_tb_pkg::request_t r;
    core_stall = 1'b1;
    cm = u_far_core.log_q.size();
    expect_access(CMD_WRITE, 16'h1102, 32'hEE01, OK, "queued core write 1");
    expect_access(CMD_WRITE, 16'h1103, 32'hEE02, OK, "queued core write 2");
    expect_access(CMD_READ, 16'h1102, 32'd0, PENDING, "core read outstanding");
    expect_access(CMD_WRITE, 16'h1104, 32'hEE03, OK, "queued core write 3");
    check(u_far_core.log_q.size() == cm, "core took nothing while stalled");
    pulse_core_reset(3.0);
    core_stall = 1'b0;
    align_byte0(core_release_at + 16.0 * RING_PERIOD);
    expect_access(CMD_READ, 16'h1102, 32'd0, ABORTED, "outstanding core read aborted");
    expect_read(16'h0002, 32'h0000_0003, "abort clears the access");
    repeat (10) @(negedge clk_ring);
    check(u_far_core.log_q.size() == cm, "no queued request survived the core reset");
    expect_split(CMD_READ, 16'h1102, 32'd0, DONE, 32'd0, "core read after reset sees the default");
    check(u_far_core.log_q.size() == cm + 1, "exactly one core read after the reset");
    r = u_far_core.log_q[cm];
    check(r.kind == 3'd1 && r.addr == 16'h1102, "the read after the reset is the new one");

    mon_stall = 1'b1;
    mm = u_far_mon.log_q.size();
    expect_access(CMD_WRITE, 16'h2002, 32'hEE11, OK, "queued monitor write");
    expect_access(CMD_TRACE_READ, 16'h3010, 32'd0, PENDING, "trace read outstanding");
    expect_access(CMD_WRITE, 16'h2003, 32'hEE12, OK, "queued monitor write 2");
    pulse_mon_reset(40.0);
    mon_stall = 1'b0;
    align_byte0(mon_release_at + 16.0 * RING_PERIOD);
    expect_access(CMD_TRACE_READ, 16'h3010, 32'd0, ABORTED, "outstanding trace read aborted");
    repeat (10) @(negedge clk_ring);
    check(u_far_mon.log_q.size() == mm, "no queued request survived the monitor reset");
    expect_split(CMD_TRACE_READ, 16'h3010, 32'd0, DONE, 32'h7ACE_3010, "trace read after reset");
    check(u_far_mon.log_q.size() == mm + 1, "exactly one trace read after the reset");
  endtask

  // DR-08: a far reset just after the far side has pushed the outstanding result.
  task automatic test_far_reset_in_flight();
    int taken;
    for (int k = 0; k < 6; k++) begin
      expect_access(CMD_WRITE, 16'h2008, 32'h1000 + k, OK, "preset BIAS0");
      repeat (6) @(negedge clk_ring);
      taken = mon_taken;
      fork
        expect_access(CMD_READ, 16'h2008, 32'd0, PENDING, "read BIAS0");
        begin
          @(posedge mf_rsp_push);
          #(0.4 * k);
          pulse_mon_reset(3.0 + 3.0 * k);
        end
      join
      align_byte0(mon_release_at + 16.0 * RING_PERIOD);
      expect_access(CMD_READ, 16'h2008, 32'd0, ABORTED, $sformatf("result in flight %0d: aborted", k));
      check(mon_taken <= taken + 1, "at most one result taken");
      expect_split(CMD_READ, 16'h2008, 32'd0, DONE, 32'd0, $sformatf("result in flight %0d: fresh read", k));
    end
  endtask

  // Ring reset with a split access outstanding.
  task automatic test_ring_reset_outstanding();
    int cm;
    int r_edge;
    core_stall = 1'b1;
    cm = u_far_core.log_q.size();
    expect_access(CMD_READ, 16'h1103, 32'd0, PENDING, "core read before ring reset");
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    #0.5;
    rst_ring_n = 1'b1;
    r_edge = edge_count + 1;
    core_stall = 1'b0;
    expect_read(16'h0001, 32'h0000_0004, "RESET_FLAGS in the frame at R+3", r_edge + 3);
    expect_read(16'h0002, 32'h0000_0003, "ring reset forgot the outstanding access");
    repeat (10) @(negedge clk_ring);
    check(u_far_core.log_q.size() == cm, "the queued read was flushed by the link reset");
    expect_split(CMD_READ, 16'h1103, 32'd0, DONE, 32'd0, "read after ring reset");
    expect_access(CMD_WRITE, 16'h0001, 32'h4, OK, "clear ring flag");
  endtask

  // Sends a frame and pulses the ring reset pin inside it: the pin is sampled low at edge
  // first+low_at and high again at edge first+high_at, which is R. The next frame follows
  // after one idle cycle and must be forwarded and acted on.
  task automatic frame_with_ring_reset(input logic [7:0] sent[$], input int low_at, input int high_at,
                                       input string what);
    int start;
    int next;
    int r_edge;
    logic [7:0] read_id[$];
    fork
      send(sent, start);
      begin
        int s0;
        @(negedge clk_ring);
        s0 = edge_count + 1;
        while (edge_count < s0 + low_at - 1) @(negedge clk_ring);
        rst_ring_n = 1'b0;
        while (edge_count < s0 + high_at - 1) @(negedge clk_ring);
        #0.5;
        rst_ring_n = 1'b1;
      end
    join
    r_edge  = start + high_at;
    read_id = frame_bytes(CMD_READ, 16'h0000, 32'd0, RING_ID);
    send(read_id, next);
    check(next >= r_edge + 3, $sformatf("%s: next frame at R+%0d", what, next - r_edge));
    check_forward(next, read_id, 1'b1, {what, ": next frame"}, got);
    check(got[7] == OK && {got[6], got[5], got[4], got[3]} == {8'h00, 8'(LANES), 8'h01, 8'h4C},
          {what, ": next frame acted on"});
    for (int e = start + 2; e <= start + low_at + 1; e++) begin
      check(out_log[e] == {1'b1, sent[e - start - 2]}, $sformatf("%s: head byte at edge %0d", what, e - start));
    end
    for (int e = start + low_at + 2; e <= next + 1; e++) begin
      check(out_log[e][8] == 1'b0, $sformatf("%s: nothing forwarded at edge %0d", what, e - start));
      check(rst_ring_log[e] == 1'b0 || out_log[e] == 9'd0, $sformatf("%s: output idle in reset", what));
    end
    check(u_ring.out_valid_q == 2'b00, {what, ": nothing outstanding"});
  endtask

  // DR-09: ring reset asserted and released inside frames.
  task automatic test_ring_reset_mid_frame();
    expect_access(CMD_WRITE, 16'h0003, 32'h0000_0055, OK, "SCRATCH before");
    frame_with_ring_reset(frame_bytes(CMD_WRITE, 16'h0003, 32'hAAAA_5555, 4'(RING_ID + 1)), 1, 3,
                          "other block, tail after reset");
    frame_with_ring_reset(frame_bytes(CMD_WRITE, 16'h0003, 32'h1357_9BDF, RING_ID), 2, 4,
                          "own write, tail after reset");
    expect_read(16'h0003, 32'h0000_0000, "partial own write not acted on");
    frame_with_ring_reset(frame_bytes(CMD_WRITE, 16'h0003, 32'h2468_ACE0, RING_ID), 3, 6,
                          "frame ends at R+1");
    expect_read(16'h0003, 32'h0000_0000, "cut write not acted on");
    frame_with_ring_reset(frame_bytes(CMD_WRITE, 16'h0003, 32'h2468_ACE0, RING_ID), 0, 1,
                          "reset from byte 0");
    expect_read(16'h0001, 32'h0000_0004, "ring flag set");
    expect_access(CMD_WRITE, 16'h0001, 32'h4, OK, "clear ring flag");
  endtask

  task automatic test_reset_phases();
    realtime widths[$] = '{0.2, 0.9, 2.7, 6.1, 13.0, 31.0, 77.0, 260.0};
    foreach (widths[i]) begin
      repeat (1 + i) @(negedge clk_ring);
      #(0.37 * i);
      pulse_core_reset(widths[i]);
      first_access_core($sformatf("core pulse %0.1f ns", widths[i]));
      #(0.61 * i);
      pulse_mon_reset(widths[i]);
      first_access_mon($sformatf("monitor pulse %0.1f ns", widths[i]));
    end
    expect_access(CMD_WRITE, 16'h0001, 32'h7, OK, "clear flags");
  endtask

  // Resets landing inside a link handshake, with the far sides popping queued writes
  typedef enum int {CORE_DOMAIN, MON_DOMAIN, RING_DOMAIN} domain_t;

  // A ring pulse is longer than the ring period so that it is always sampled. It also voids the
  // far sides' time-to-ready measurement, because the links then wait for the ring.
  task automatic pulse_reset(input domain_t domain);
    case (domain)
      CORE_DOMAIN: pulse_core_reset(3.0);
      MON_DOMAIN:  pulse_mon_reset(3.0);
      default: begin
        rst_ring_n = 1'b0;
        #(RING_PERIOD + 1.0);
        rst_ring_n = 1'b1;
        core_release_at = -1.0;
        mon_release_at  = -1.0;
        ring_release_at = $realtime;
      end
    endcase
  endtask

  // Every write the far side took since mark is one of the queued writes, in queue order and at
  // most once, so a phantom, repeated or reordered write fails here.
  task automatic check_taken_writes(input ring_tb_pkg::request_t log_q[$], input int mark,
                                    input logic [31:0] queued[$], input string what);
    int next;
    next = 0;
    for (int i = mark; i < log_q.size(); i++) begin
      int found;
      if (log_q[i].kind != 3'd0) continue;
      found = -1;
      for (int k = next; k < queued.size(); k++) begin
        if (found < 0 && queued[k] == log_q[i].data) found = k;
      end
      check(found >= 0, $sformatf("%s: write %08h taken but not queued, or taken twice or out of order",
                                  what, log_q[i].data));
      if (found >= 0) next = found + 1;
    end
  endtask

  function automatic logic [31:0] far_value(input bit mon, input logic [15:0] addr);
    if (mon) return u_far_mon.regs.exists(addr) ? u_far_mon.regs[addr] : 32'd0;
    return u_far_core.regs.exists(addr) ? u_far_core.regs[addr] : 32'd0;
  endfunction

  // Resets that reach a half in the middle of its handshake, per half: [0] request, [1] release
  int core_ring_half_hits[2];
  int core_far_half_hits[2];
  int mon_ring_half_hits[2];
  int mon_far_half_hits[2];

  always @(posedge clk_ring) begin
    if (rst_ring && u_link_core.ring_state_q == u_link_core.REQUEST) core_ring_half_hits[0]++;
    if (rst_ring && u_link_core.ring_state_q == u_link_core.RELEASE) core_ring_half_hits[1]++;
    if (rst_ring && u_link_mon.ring_state_q == u_link_mon.REQUEST) mon_ring_half_hits[0]++;
    if (rst_ring && u_link_mon.ring_state_q == u_link_mon.RELEASE) mon_ring_half_hits[1]++;
  end

  always @(posedge clk_core) begin
    if (rst_core && u_link_core.far_state_q == u_link_core.REQUEST) core_far_half_hits[0]++;
    if (rst_core && u_link_core.far_state_q == u_link_core.RELEASE) core_far_half_hits[1]++;
  end

  always @(posedge clk_mon) begin
    if (rst_mon && u_link_mon.far_state_q == u_link_mon.REQUEST) mon_far_half_hits[0]++;
    if (rst_mon && u_link_mon.far_state_q == u_link_mon.RELEASE) mon_far_half_hits[1]++;
  end

  int reset_case = 0;

  task automatic reset_pair(input domain_t first_domain, input domain_t second_domain, input realtime gap,
                            input realtime offset);
    string       what;
    logic [31:0] core_queued[$];
    logic [31:0] mon_queued[$];
    int          core_mark;
    int          mon_mark;
    int          bad_before;
    bit          ring_reset;
    bit          core_reset;
    bit          mon_reset;
    realtime     last_release;

    reset_case++;
    what = $sformatf("%s then %s reset %0.0f ns apart", first_domain.name(), second_domain.name(), gap);
    ring_reset = (first_domain == RING_DOMAIN) || (second_domain == RING_DOMAIN);
    core_reset = (first_domain == CORE_DOMAIN) || (second_domain == CORE_DOMAIN);
    mon_reset  = (first_domain == MON_DOMAIN) || (second_domain == MON_DOMAIN);
    bad_before = u_core_req_check.bad + u_core_rsp_check.bad + u_mon_req_check.bad + u_mon_rsp_check.bad;

    // writes queued behind stalled far sides, then one split read on each link
    core_stall = 1'b1;
    mon_stall  = 1'b1;
    core_mark  = u_far_core.log_q.size();
    mon_mark   = u_far_mon.log_q.size();
    for (int i = 0; i < 6; i++) begin
      core_queued.push_back({8'hC0, 8'(reset_case), 16'(i)});
      mon_queued.push_back({8'hA0, 8'(reset_case), 16'(i)});
      expect_access(CMD_WRITE, 16'h1100 + 16'(i % 5), core_queued[i], OK, {what, ": queued core write"});
      expect_access(CMD_WRITE, 16'h2001 + 16'(i % 5), mon_queued[i], OK, {what, ": queued monitor write"});
    end
    expect_access(CMD_READ, 16'h1104, 32'd0, PENDING, {what, ": core read outstanding"});
    expect_access(CMD_READ, 16'h2003, 32'd0, PENDING, {what, ": monitor read outstanding"});

    // The far sides start popping, and the first reset lands while they do.
    @(negedge clk_ring);
    core_stall = 1'b0;
    mon_stall  = 1'b0;
    #(offset);
    pulse_reset(first_domain);
    #(gap);
    pulse_reset(second_domain);
    last_release = $realtime;
    align_byte0(last_release + 20.0 * RING_PERIOD);

    check_taken_writes(u_far_core.log_q, core_mark, core_queued, {what, ", core"});
    check_taken_writes(u_far_mon.log_q, mon_mark, mon_queued, {what, ", monitor"});

    // A ring reset forgets the outstanding reads, and a far reset aborts the one on its link.
    if (ring_reset) begin
      expect_split(CMD_READ, 16'h1104, 32'd0, DONE, far_value(1'b0, 16'h1104), {what, ": core read starts again"});
      expect_split(CMD_READ, 16'h2003, 32'd0, DONE, far_value(1'b1, 16'h2003),
                   {what, ": monitor read starts again"});
    end else begin
      if (core_reset) begin
        expect_access(CMD_READ, 16'h1104, 32'd0, ABORTED, {what, ": core read aborted"});
      end else begin
        expect_split(CMD_READ, 16'h1104, 32'd0, DONE, far_value(1'b0, 16'h1104), {what, ": core read completes"},
                     1'b0);
      end
      if (mon_reset) begin
        expect_access(CMD_READ, 16'h2003, 32'd0, ABORTED, {what, ": monitor read aborted"});
      end else begin
        expect_split(CMD_READ, 16'h2003, 32'd0, DONE, far_value(1'b1, 16'h2003),
                     {what, ": monitor read completes"}, 1'b0);
      end
    end

    // both links carry a fresh write and read back
    expect_access(CMD_WRITE, 16'h1102, {16'hF00D, 8'(reset_case), 8'h01}, OK, {what, ": core write after"});
    expect_access(CMD_WRITE, 16'h2004, {16'hF00D, 8'(reset_case), 8'h02}, OK, {what, ": monitor write after"});
    expect_split(CMD_READ, 16'h1102, 32'd0, DONE, {16'hF00D, 8'(reset_case), 8'h01}, {what, ": core read after"});
    expect_split(CMD_READ, 16'h2004, 32'd0, DONE, {16'hF00D, 8'(reset_case), 8'h02},
                 {what, ": monitor read after"});
    check(u_core_req_check.bad + u_core_rsp_check.bad + u_mon_req_check.bad + u_mon_rsp_check.bad == bad_before,
          {what, ": no stale or repeated word on a link"});
    expect_read(16'h0002, 32'h0000_0003, {what, ": both links ready, nothing outstanding"});
    expect_access(CMD_WRITE, 16'h0001, 32'h7, OK, {what, ": clear flags"});
  endtask

  // After a ring reset, the first access to each far domain whose byte 0 is captured at R + 16
  task automatic test_ring_reset_first_access();
    logic [7:0]  status;
    logic [31:0] rdata;
    int          r_edge;
    for (int l = 0; l < 2; l++) begin
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      repeat (4) @(negedge clk_ring);
      #(0.5 + 1.7 * l);
      rst_ring_n = 1'b1;
      r_edge = edge_count + 1;
      access(CMD_WRITE, l ? 16'h2001 : 16'h1100, 32'h0F1_5700 + l, status, rdata, r_edge + 16);
      check(status == OK, $sformatf("%s write at R+16 after a ring reset: status %02h", l ? "monitor" : "core",
                                    status));
      expect_access(CMD_WRITE, 16'h0001, 32'h7, OK, "clear flags");
    end
  endtask

  // Two resets of a far domain while the ring keeps posting writes to it. Writes refused with busy
  // must never arrive, and those accepted arrive in order and at most once.
  task automatic far_resets_in_traffic(input bit mon, input realtime gap, input realtime offset);
    string       what;
    logic [15:0] base;
    logic [15:0] split_addr;
    logic [31:0] accepted[$];
    logic [7:0]  status;
    logic [31:0] rdata;
    int          mark;
    int          bad_before;

    reset_case++;
    what       = $sformatf("%s resets %0.1f ns apart in traffic", mon ? "monitor" : "core", gap);
    base       = mon ? 16'h2001 : 16'h1100;
    split_addr = mon ? 16'h2003 : 16'h1104;
    mark       = mon ? u_far_mon.log_q.size() : u_far_core.log_q.size();
    bad_before = u_core_req_check.bad + u_core_rsp_check.bad + u_mon_req_check.bad + u_mon_rsp_check.bad;
    expect_access(CMD_READ, split_addr, 32'd0, PENDING, {what, ": read outstanding"});

    fork
      for (int i = 0; i < 14; i++) begin
        logic [31:0] value;
        value = {8'hB0, 8'(reset_case), 16'(i)};
        access(CMD_WRITE, base + 16'(i % 5), value, status, rdata);
        check(status == OK || status == BUSY, $sformatf("%s: write %0d status %02h", what, i, status));
        if (status == OK) accepted.push_back(value);
      end
      begin
        repeat (3) @(negedge clk_ring);
        #(offset);
        if (mon) pulse_mon_reset(3.0);
        else pulse_core_reset(3.0);
        #(gap);
        if (mon) pulse_mon_reset(3.0);
        else pulse_core_reset(3.0);
      end
    join

    repeat (20) @(negedge clk_ring);
    check_taken_writes(mon ? u_far_mon.log_q : u_far_core.log_q, mark, accepted, what);
    expect_access(CMD_READ, split_addr, 32'd0, ABORTED, {what, ": read aborted"});
    expect_split(CMD_READ, base, 32'd0, DONE, far_value(mon, base), {what, ": read after"});
    check(u_core_req_check.bad + u_core_rsp_check.bad + u_mon_req_check.bad + u_mon_rsp_check.bad == bad_before,
          {what, ": no stale or repeated word on a link"});
    expect_access(CMD_WRITE, 16'h0001, 32'h7, OK, {what, ": clear flags"});
  endtask

  // Two resets of one domain a few ns apart, and a reset of the other side inside a handshake.
  // The later gaps place the second reset in each phase of the first one's handshake.
  task automatic test_reset_in_handshake();
    realtime gaps[$] = '{2.0, 7.0, 13.0, 17.0, 21.0, 25.0, 29.0, 47.0};
    domain_t pairs[$][2] = '{'{CORE_DOMAIN, CORE_DOMAIN}, '{MON_DOMAIN, MON_DOMAIN}, '{RING_DOMAIN, RING_DOMAIN},
                            '{CORE_DOMAIN, RING_DOMAIN}, '{RING_DOMAIN, CORE_DOMAIN},
                            '{MON_DOMAIN, RING_DOMAIN}, '{RING_DOMAIN, MON_DOMAIN}};
    foreach (pairs[p]) begin
      foreach (gaps[g]) begin
        reset_pair(pairs[p][0], pairs[p][1], gaps[g], 0.7 * g + 0.3 * p);
      end
    end
    for (int g = 0; g < 12; g++) begin
      far_resets_in_traffic(1'b0, 1.0 + 2.5 * g, 0.9 * g);
      far_resets_in_traffic(1'b1, 1.0 + 4.0 * g, 1.3 * g);
    end
    $display("resets inside a handshake (request, release): core link ring half %0d %0d, core half %0d %0d, ",
             core_ring_half_hits[0], core_ring_half_hits[1], core_far_half_hits[0], core_far_half_hits[1],
             "monitor link ring half %0d %0d, monitor half %0d %0d",
             mon_ring_half_hits[0], mon_ring_half_hits[1], mon_far_half_hits[0], mon_far_half_hits[1]);
    for (int phase = 0; phase < 2; phase++) begin
      check(core_ring_half_hits[phase] > 0 && core_far_half_hits[phase] > 0 && mon_ring_half_hits[phase] > 0
            && mon_far_half_hits[phase] > 0, $sformatf("every half reset in handshake phase %0d", phase));
    end
  endtask

  task automatic send_chirps(input int n);
    repeat (n) begin
      @(negedge clk_core);
      chirp_pulse = 1'b1;
      @(negedge clk_core);
      chirp_pulse = 1'b0;
      repeat (15) @(negedge clk_core);
    end
    repeat (20) @(negedge clk_core);
  endtask

  task automatic test_toggle();
    int base;
    base = chirp_count;
    send_chirps(5);
    check(chirp_count == base + 5, $sformatf("five chirp starts crossed, saw %0d", chirp_count - base));
    base = chirp_count;
    pulse_core_reset(4.0);
    #200;
    check(chirp_count == base, "a core reset with the toggle high sends no chirp start");
    send_chirps(3);
    check(chirp_count == base + 3, "chirp starts cross after the core reset");
    base = chirp_count;
    pulse_mon_reset(6.0);
    #200;
    check(chirp_count == base, "a monitor reset sends no chirp start");
    send_chirps(2);
    check(chirp_count == base + 2, "chirp starts cross after the monitor reset");
  endtask

  initial begin
    fork
      begin
        #300us;
        $display("FAIL: time-out");
        $fatal(1, "time-out");
      end
    join_none

    #100;
    rst_core_n = 1'b1;
    #7.3;
    rst_mon_n = 1'b1;
    #11.1;
    rst_ring_n = 1'b1;
    repeat (30) @(negedge clk_ring);

    test_basic();
    test_other_block();
    test_short_and_long();
    test_back_to_back();
    test_errors();
    test_posted_order();
    test_split();
    test_cancel();
    test_fifo_full();
    test_domain_in_reset();
    test_far_reset_queued();
    test_far_reset_in_flight();
    test_ring_reset_outstanding();
    test_ring_reset_mid_frame();
    test_reset_phases();
    test_ring_reset_first_access();
    test_reset_in_handshake();
    test_toggle();

    $display("time to link ready after a far reset: core %0.1f, monitor %0.1f ring cycles (worst seen)",
             core_ready_worst, mon_ready_worst);
    $display("time to both links ready after a ring reset: %0.1f ring cycles (worst seen)", ring_ready_worst);
    check(ring_ready_worst > 0.0 && ring_ready_worst < 16.0, "links ready within 16 ring cycles of the ring reset pin");
    check(core_ready_worst < 16.0 && mon_ready_worst < 16.0, "links ready within 16 ring cycles of the reset pin");
    check(u_core_req_check.bad == 0 && u_core_rsp_check.bad == 0 && u_mon_req_check.bad == 0
          && u_mon_rsp_check.bad == 0, "no stale or duplicate word on any link");
    check(u_core_req_check.delivered > 40 && u_core_rsp_check.delivered > 20
          && u_mon_req_check.delivered > 30 && u_mon_rsp_check.delivered > 20, "every link path carried traffic");
    $display("words delivered: core requests %0d, core responses %0d, monitor requests %0d, monitor responses %0d",
             u_core_req_check.delivered, u_core_rsp_check.delivered, u_mon_req_check.delivered,
             u_mon_rsp_check.delivered);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ring testbench failed");
    $finish;
  end

endmodule
