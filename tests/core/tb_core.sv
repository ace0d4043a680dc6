// Unit testbench for the sequencer and the core registers
`timescale 1ns / 1ps

module tb_core #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic rst;

  always #0.339 clk = ~clk;

  // edge count, read at the falling edge
  int edge_n = 0;

  always @(posedge clk) begin
    edge_n++;
  end

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR at edge %0d: %s", edge_n, msg);
  endtask

  lancelet_reset_sync #(.STAGES(3)) u_rst_core (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .rst       (rst)
  );

  // trigger and marker pin registers, as in the top
  logic       trig_start = 1'b0;
  logic [2:0] trig_profile = '0;
  logic       trig_start_q;
  logic [2:0] trig_profile_q;
  logic       mark;
  logic       mark_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_start_q   <= 1'b0;
      trig_profile_q <= '0;
      mark_start_q   <= 1'b0;
    end else begin
      trig_start_q   <= trig_start;
      trig_profile_q <= trig_profile;
      mark_start_q   <= mark;
    end
  end

  // link far side
  logic        far_req_valid = 1'b0;
  logic [2:0]  far_req_kind = '0;
  logic [15:0] far_req_addr = '0;
  logic [31:0] far_req_data = '0;
  logic        far_req_tag = 1'b0;
  logic        far_req_pop;
  logic        far_rsp_push;
  logic        far_rsp_busy;
  logic [31:0] far_rsp_data;
  logic        far_rsp_tag;
  logic        far_rsp_ready = 1'b1;
  logic        far_link_ready = 1'b1;

  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic        tag;
  } request_t;

  typedef struct packed {
    logic        busy;
    logic [31:0] data;
    logic        tag;
  } response_t;

  request_t  req_q[$];
  response_t rsp_q[$];

  always @(posedge clk) begin
    if (far_req_pop) begin
      if (req_q.size() == 0) begin
        fail("pop of an empty request queue");
      end else begin
        void'(req_q.pop_front());
      end
    end
    if (far_rsp_push) begin
      rsp_q.push_back('{busy: far_rsp_busy, data: far_rsp_data, tag: far_rsp_tag});
    end
  end

  always @(negedge clk) begin
    far_req_valid <= req_q.size() != 0;
    if (req_q.size() != 0) begin
      far_req_kind <= req_q[0].kind;
      far_req_addr <= req_q[0].addr;
      far_req_data <= req_q[0].data;
      far_req_tag  <= req_q[0].tag;
    end
  end

  // core registers and sequencer
  logic [7:0][39:0]      prof_f0;
  logic [7:0][39:0]      prof_p0;
  logic [7:0][15:0]      prof_amplitude;
  logic [7:0][2:0]       prof_seg_count;
  logic [7:0][3:0][39:0] prof_slope;
  logic [7:0][2:0][25:0] prof_bound;
  logic [7:0][25:0]      prof_length;
  logic [7:0]            prof_valid;
  logic [15:0]           cfg_gain_i;
  logic [15:0]           cfg_gain_q;
  logic [15:0]           cfg_offset_i;
  logic [15:0]           cfg_offset_q;
  logic [15:0]           cfg_skew;
  logic                  engine_busy;
  logic                  ignored_busy;
  logic                  ignored_invalid;
  logic [15:0]           chirp_count;
  logic                  clear_ignored_busy;
  logic                  clear_ignored_invalid;
  logic                  tbl_req;
  logic                  tbl_req_write;
  logic [1:0]            tbl_req_class;
  logic [3:0]            tbl_req_lane;
  logic [7:0]            tbl_req_index;
  logic [31:0]           tbl_req_wdata;
  logic                  tbl_rsp;
  logic                  tbl_rsp_busy;
  logic [31:0]           tbl_rsp_data;

  logic                   start;
  logic [39:0]            f0;
  logic [39:0]            p0;
  logic [39:0]            slope0;
  logic [39:0]            slope1;
  logic [39:0]            slope2;
  logic [39:0]            slope3;
  logic [25:0]            bound1;
  logic [25:0]            bound2;
  logic [25:0]            bound3;
  logic [25:0]            length;
  logic [2:0]             seg_count;
  logic [15:0]            scale_i;
  logic [15:0]            scale_q;
  logic [15:0]            offset_i;
  logic [15:0]            offset_q;
  logic [15:0]            skew;
  logic                   tbl_write;
  logic                   tbl_read;
  logic [1:0]             tbl_class;
  logic [7:0]             tbl_addr;
  logic [31:0]            tbl_wdata;
  logic [LANES-1:0][31:0] tbl_rdata;

  lancelet_core_regs u_core_regs (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .far_req_valid         (far_req_valid),
    .far_req_kind          (far_req_kind),
    .far_req_addr          (far_req_addr),
    .far_req_data          (far_req_data),
    .far_req_tag           (far_req_tag),
    .far_req_pop           (far_req_pop),
    .far_rsp_push          (far_rsp_push),
    .far_rsp_busy          (far_rsp_busy),
    .far_rsp_data          (far_rsp_data),
    .far_rsp_tag           (far_rsp_tag),
    .far_rsp_ready         (far_rsp_ready),
    .far_link_ready        (far_link_ready),
    .prof_f0               (prof_f0),
    .prof_p0               (prof_p0),
    .prof_amplitude        (prof_amplitude),
    .prof_seg_count        (prof_seg_count),
    .prof_slope            (prof_slope),
    .prof_bound            (prof_bound),
    .prof_length           (prof_length),
    .prof_valid            (prof_valid),
    .cfg_gain_i            (cfg_gain_i),
    .cfg_gain_q            (cfg_gain_q),
    .cfg_offset_i          (cfg_offset_i),
    .cfg_offset_q          (cfg_offset_q),
    .cfg_skew              (cfg_skew),
    .engine_busy           (engine_busy),
    .ignored_busy          (ignored_busy),
    .ignored_invalid       (ignored_invalid),
    .chirp_count           (chirp_count),
    .clear_ignored_busy    (clear_ignored_busy),
    .clear_ignored_invalid (clear_ignored_invalid),
    .tbl_req               (tbl_req),
    .tbl_req_write         (tbl_req_write),
    .tbl_req_class         (tbl_req_class),
    .tbl_req_lane          (tbl_req_lane),
    .tbl_req_index         (tbl_req_index),
    .tbl_req_wdata         (tbl_req_wdata),
    .tbl_rsp               (tbl_rsp),
    .tbl_rsp_busy          (tbl_rsp_busy),
    .tbl_rsp_data          (tbl_rsp_data)
  );

  lancelet_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .trig_start            (trig_start_q),
    .trig_profile          (trig_profile_q),
    .prof_f0               (prof_f0),
    .prof_p0               (prof_p0),
    .prof_amplitude        (prof_amplitude),
    .prof_seg_count        (prof_seg_count),
    .prof_slope            (prof_slope),
    .prof_bound            (prof_bound),
    .prof_length           (prof_length),
    .prof_valid            (prof_valid),
    .cfg_gain_i            (cfg_gain_i),
    .cfg_gain_q            (cfg_gain_q),
    .cfg_offset_i          (cfg_offset_i),
    .cfg_offset_q          (cfg_offset_q),
    .cfg_skew              (cfg_skew),
    .engine_busy           (engine_busy),
    .ignored_busy          (ignored_busy),
    .ignored_invalid       (ignored_invalid),
    .chirp_count           (chirp_count),
    .clear_ignored_busy    (clear_ignored_busy),
    .clear_ignored_invalid (clear_ignored_invalid),
    .tbl_req               (tbl_req),
    .tbl_req_write         (tbl_req_write),
    .tbl_req_class         (tbl_req_class),
    .tbl_req_lane          (tbl_req_lane),
    .tbl_req_index         (tbl_req_index),
    .tbl_req_wdata         (tbl_req_wdata),
    .tbl_rsp               (tbl_rsp),
    .tbl_rsp_busy          (tbl_rsp_busy),
    .tbl_rsp_data          (tbl_rsp_data),
    .start                 (start),
    .f0                    (f0),
    .p0                    (p0),
    .slope0                (slope0),
    .slope1                (slope1),
    .slope2                (slope2),
    .slope3                (slope3),
    .bound1                (bound1),
    .bound2                (bound2),
    .bound3                (bound3),
    .length                (length),
    .seg_count             (seg_count),
    .scale_i               (scale_i),
    .scale_q               (scale_q),
    .offset_i              (offset_i),
    .offset_q              (offset_q),
    .skew                  (skew),
    .tbl_write             (tbl_write),
    .tbl_read              (tbl_read),
    .tbl_class             (tbl_class),
    .tbl_addr              (tbl_addr),
    .tbl_wdata             (tbl_wdata),
    .tbl_rdata             (tbl_rdata),
    .mark                  (mark)
  );

  // lane table model: access sampled at edge n, read data held from edge n + 3
  logic [31:0] lane_mem [LANES][4][256];
  logic [2:0]  rd_valid;
  logic [1:0]  rd_class [3];
  logic [7:0]  rd_addr [3];
  int          lane_writes = 0;
  int          lane_reads = 0;
  int          busy_until = -1;
  logic [2:0]  rd_valid_init = '0;

  initial rd_valid = rd_valid_init;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 4; c++) begin
        for (int e = 0; e < 256; e++) begin
          lane_mem[k][c][e] = {8'hA0 + 8'(k), 8'(c), 8'(e), 8'h5A};
        end
      end
    end
  end

  always @(posedge clk) begin
    if (tbl_write || tbl_read) begin
      if (edge_n <= busy_until) begin
        fail($sformatf("lane table access at edge %0d inside the busy window ending %0d", edge_n, busy_until));
      end
    end
    if (tbl_write) begin
      lane_writes++;
      for (int k = 0; k < LANES; k++) begin
        case (tbl_class)
          2'd0: begin
            lane_mem[k][0][tbl_addr] = tbl_wdata;
            lane_mem[k][1][tbl_addr] = tbl_wdata;
          end
          2'd1: lane_mem[k][2][tbl_addr] = tbl_wdata;
          2'd2: lane_mem[k][3][tbl_addr] = tbl_wdata;
          default: fail("table write of class 3");
        endcase
      end
    end
    if (tbl_read) begin
      lane_reads++;
    end
    rd_valid    <= {rd_valid[1:0], tbl_read};
    rd_class[0] <= tbl_class;
    rd_class[1] <= rd_class[0];
    rd_class[2] <= rd_class[1];
    rd_addr[0]  <= tbl_addr;
    rd_addr[1]  <= rd_addr[0];
    rd_addr[2]  <= rd_addr[1];
    if (rd_valid[2]) begin
      for (int k = 0; k < LANES; k++) begin
        tbl_rdata[k] <= lane_mem[k][rd_class[2]][rd_addr[2]];
      end
    end
  end

  // arbitration check: every request is refused exactly when a trigger is at the
  // sequencer or the engine is busy
  int collisions = 0;
  logic expect_refuse = 1'b0;
  logic expect_check = 1'b0;

  always @(posedge clk) begin
    if (expect_check) begin
      if (expect_refuse && !(tbl_rsp && tbl_rsp_busy)) begin
        fail("table access not refused");
      end
      if (!expect_refuse && !(tbl_write || tbl_read)) begin
        fail("table access not granted");
      end
    end
    expect_check  = tbl_req;
    expect_refuse = u_sequencer.trig_start_t || engine_busy || (tbl_req_write && tbl_req_class == 2'd3);
    if (tbl_req && u_sequencer.trig_start_t) begin
      collisions++;
    end
  end

  // event log, sampled at the falling edge
  int start_edges[$];
  int mark_edges[$];
  int busy_rise[$];
  int busy_fall[$];
  logic busy_seen = 1'b0;

  always @(negedge clk) begin
    if (start) begin
      start_edges.push_back(edge_n);
      busy_until = edge_n + (int'(length) + LANES - 1) / LANES + 12;
    end
    if (mark_start_q) begin
      mark_edges.push_back(edge_n);
    end
    if (engine_busy && !busy_seen) begin
      busy_rise.push_back(edge_n);
    end
    if (!engine_busy && busy_seen) begin
      busy_fall.push_back(edge_n);
    end
    busy_seen = engine_busy;
  end

  // host helpers
  logic host_tag = 1'b0;

  task automatic wait_edges(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (req_q.size() != 0 || u_core_regs.active) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    req_q.push_back('{kind: 3'd0, addr: addr, data: data, tag: 1'b0});
    wait_idle();
  endtask

  task automatic split(input logic [2:0] kind, input logic [15:0] addr, input logic [31:0] data,
                       output response_t rsp);
    int guard;
    host_tag = ~host_tag;
    rsp_q.delete();
    req_q.push_back('{kind: kind, addr: addr, data: data, tag: host_tag});
    guard = 0;
    while (rsp_q.size() == 0 && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (rsp_q.size() != 1) begin
      fail($sformatf("split access %0h: %0d responses", addr, rsp_q.size()));
      rsp = '0;
    end else begin
      rsp = rsp_q.pop_front();
      if (rsp.tag != host_tag) begin
        fail($sformatf("split access %0h: tag %0b, expected %0b", addr, rsp.tag, host_tag));
      end
    end
    wait_idle();
    wait_edges(2);
    if (rsp_q.size() != 0) begin
      fail("extra response");
    end
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected);
    response_t rsp;
    split(3'd1, addr, 32'd0, rsp);
    if (rsp.busy || rsp.data !== expected) begin
      fail($sformatf("read %04h: busy %0b data %08h, expected %08h", addr, rsp.busy, rsp.data, expected));
    end
  endtask

  // profile helpers
  typedef struct {
    logic [39:0] f0;
    logic [39:0] p0;
    logic [15:0] amplitude;
    logic [2:0]  seg_count;
    logic [39:0] slope[4];
    logic [23:0] length[4];
  } profile_t;

  profile_t profiles[8];

  task automatic load_profile(input int p, input profile_t pr);
    logic [15:0] base;
    base = 16'h1000 + 16'(p * 32);
    profiles[p] = pr;
    reg_write(base + 0, pr.f0[31:0]);
    reg_write(base + 1, {24'd0, pr.f0[39:32]});
    reg_write(base + 2, pr.p0[31:0]);
    reg_write(base + 3, {24'd0, pr.p0[39:32]});
    reg_write(base + 4, {16'd0, pr.amplitude});
    reg_write(base + 5, {29'd0, pr.seg_count});
    for (int j = 0; j < 4; j++) begin
      reg_write(base + 16'(8 + 4 * j), pr.slope[j][31:0]);
      reg_write(base + 16'(9 + 4 * j), {24'd0, pr.slope[j][39:32]});
      reg_write(base + 16'(10 + 4 * j), {8'd0, pr.length[j]});
    end
  endtask

  function automatic profile_t make_profile(input int seed, input int count, input int l0, input int l1,
                                            input int l2, input int l3);
    profile_t pr;
    pr.f0        = {8'(seed), 32'h1234_5678 ^ 32'(seed * 7919)};
    pr.p0        = {8'(seed + 3), 32'h8765_4321 ^ 32'(seed * 104729)};
    pr.amplitude = 16'hC000 ^ 16'(seed * 37);
    pr.seg_count = 3'(count);
    for (int j = 0; j < 4; j++) begin
      pr.slope[j] = {8'(seed * 5 + j), 32'h0F0F_0000 + 32'(seed * 4096 + j)};
    end
    pr.length[0] = 24'(l0);
    pr.length[1] = 24'(l1);
    pr.length[2] = 24'(l2);
    pr.length[3] = 24'(l3);
    return pr;
  endfunction

  function automatic int chirp_length(input profile_t pr);
    int total = 0;
    for (int j = 0; j < int'(pr.seg_count); j++) begin
      total += int'(pr.length[j]);
    end
    return total;
  endfunction

  // fires a trigger captured by the pin register at the returned edge
  task automatic fire(input int p, output int capture_edge);
    @(negedge clk);
    trig_start   = 1'b1;
    trig_profile = 3'(p);
    capture_edge = edge_n + 1;
    @(negedge clk);
    trig_start   = 1'b0;
  endtask

  // pulses the reset pin and returns R, the first edge that samples it high again
  task automatic core_reset(output int release_edge);
    @(negedge clk);
    rst_n_pin = 1'b0;
    wait_edges(4);
    rst_n_pin = 1'b1;
    release_edge = edge_n + 1;
  endtask

  task automatic fire_at(input int p, input int capture_edge);
    while (edge_n < capture_edge - 1) begin
      @(negedge clk);
    end
    if (edge_n != capture_edge - 1) begin
      fail("fire_at too late");
    end
    trig_start   = 1'b1;
    trig_profile = 3'(p);
    @(negedge clk);
    trig_start   = 1'b0;
  endtask

  // events of the log between two edges, removed from it
  function automatic int take(ref int log[$], input int first, input int last, output int found);
    int count = 0;
    for (int i = log.size() - 1; i >= 0; i--) begin
      if (log[i] >= first && log[i] <= last) begin
        found = log[i];
        count++;
        log.delete(i);
      end
    end
    return count;
  endfunction

  // checks one accepted chirp whose trigger was captured at edge e0
  task automatic check_chirp(input int e0, input int p);
    int total;
    int cycles;
    int found;
    logic [31:0] k_i;
    logic [31:0] k_q;
    total  = chirp_length(profiles[p]);
    cycles = (total + LANES - 1) / LANES;

    while (edge_n < e0 + 20) begin
      @(negedge clk);
    end

    found = -1;
    if (take(start_edges, e0, e0 + cycles + 14, found) != 1 || found != e0 + 2) begin
      fail($sformatf("start pulse at %0d, expected edge %0d", found, e0 + 2));
    end
    found = -1;
    if (take(mark_edges, e0, e0 + 19, found) != 1 || found != e0 + 19) begin
      fail($sformatf("mark_start launched at %0d, expected edge %0d", found, e0 + 19));
    end
    found = -1;
    if (take(busy_rise, e0, e0 + cycles + 14, found) != 1 || found != e0 + 2) begin
      fail($sformatf("busy rise at %0d, expected edge %0d", found, e0 + 2));
    end

    if (f0 !== profiles[p].f0 || p0 !== profiles[p].p0) begin
      fail("f0 or p0 broadcast");
    end
    if (slope0 !== profiles[p].slope[0] || slope1 !== profiles[p].slope[1]
        || slope2 !== profiles[p].slope[2] || slope3 !== profiles[p].slope[3]) begin
      fail("slope broadcast");
    end
    if (seg_count !== profiles[p].seg_count || int'(length) != total) begin
      fail($sformatf("seg_count %0d length %0d, expected %0d %0d", seg_count, length,
                     profiles[p].seg_count, total));
    end
    if (int'(bound1) != int'(profiles[p].length[0])
        || int'(bound2) != int'(profiles[p].length[0]) + int'(profiles[p].length[1])
        || int'(bound3) != int'(profiles[p].length[0]) + int'(profiles[p].length[1])
                           + int'(profiles[p].length[2])) begin
      fail($sformatf("bounds %0d %0d %0d", bound1, bound2, bound3));
    end
    k_i = (32'(profiles[p].amplitude) * 32'(cfg_gain_i)) >> 16;
    k_q = (32'(profiles[p].amplitude) * 32'(cfg_gain_q)) >> 16;
    if (32'(scale_i) != k_i || 32'(scale_q) != k_q) begin
      fail($sformatf("scale %04h %04h, expected %04h %04h", scale_i, scale_q, k_i, k_q));
    end
    if (offset_i !== cfg_offset_i || offset_q !== cfg_offset_q || skew !== cfg_skew) begin
      fail("offset or skew broadcast");
    end

    while (edge_n < e0 + cycles + 16) begin
      @(negedge clk);
    end
    found = -1;
    if (take(busy_fall, e0, e0 + cycles + 14, found) != 1 || found != e0 + cycles + 14) begin
      fail($sformatf("busy fall at %0d, expected edge %0d (C = %0d)", found, e0 + cycles + 14, cycles));
    end
  endtask

  task automatic expect_no_chirp(input string what);
    wait_edges(24);
    if (start_edges.size() != 0 || mark_edges.size() != 0 || busy_rise.size() != 0) begin
      fail($sformatf("%s: trigger was not ignored", what));
    end
    start_edges.delete();
    mark_edges.delete();
    busy_rise.delete();
    busy_fall.delete();
  endtask

  // scale as sampled at edge 6
  logic [15:0] scale_at_6_i;
  int          scale_probe = -1;

  always @(posedge clk) begin
    if (edge_n == scale_probe) begin
      scale_at_6_i = scale_i;
    end
  end

  initial begin
    profile_t pr;
    response_t rsp;
    int e0;
    int e1;
    int cycles;
    int expected_count;

    repeat (5) @(negedge clk);
    rst_n_pin = 1'b1;
    wait_edges(6);

    // reset values
    reg_check(16'h1100, 32'h0000_8000);
    reg_check(16'h1101, 32'h0000_8000);
    reg_check(16'h1105, 32'h0);
    reg_check(16'h1106, 32'h0);
    if (prof_valid !== 8'h00) begin
      fail("profiles valid after reset");
    end

    // a trigger on a reset profile is ignored as invalid
    fire(0, e0);
    expect_no_chirp("zero profile");
    reg_check(16'h1105, 32'h4);
    reg_write(16'h1105, 32'h4);
    reg_check(16'h1105, 32'h0);

    // profiles: valid with two, one, four and three segments
    load_profile(0, make_profile(1, 2, 20, 30, 0, 0));
    load_profile(1, make_profile(2, 1, 16, 5, 0, 0));
    load_profile(2, make_profile(3, 4, 16, 17, 18, 1000));
    load_profile(3, make_profile(4, 3, 40, 16, 15, 99));
    load_profile(4, make_profile(5, 0, 20, 20, 20, 20));
    load_profile(5, make_profile(6, 5, 20, 20, 20, 20));
    load_profile(6, make_profile(7, 2, 100, 7, 0, 0));
    if (prof_valid !== 8'b0000_0111) begin
      fail($sformatf("profile valid bits %08b, expected 00000111", prof_valid));
    end

    // read back every listed word of one profile, and unlisted words as zero
    pr = profiles[2];
    reg_check(16'h1040, pr.f0[31:0]);
    reg_check(16'h1041, {24'd0, pr.f0[39:32]});
    reg_check(16'h1042, pr.p0[31:0]);
    reg_check(16'h1043, {24'd0, pr.p0[39:32]});
    reg_check(16'h1044, {16'd0, pr.amplitude});
    reg_check(16'h1045, {29'd0, pr.seg_count});
    reg_check(16'h1046, 32'd0);
    for (int j = 0; j < 4; j++) begin
      reg_check(16'h1048 + 16'(4 * j), pr.slope[j][31:0]);
      reg_check(16'h1049 + 16'(4 * j), {24'd0, pr.slope[j][39:32]});
      reg_check(16'h104A + 16'(4 * j), {8'd0, pr.length[j]});
      reg_check(16'h104B + 16'(4 * j), 32'd0);
    end
    reg_write(16'h105F, 32'hFFFF_FFFF);
    reg_check(16'h105F, 32'd0);

    // fixing the short segment makes profile 3 valid, and a later bad count invalid again
    pr = profiles[3];
    pr.length[2] = 24'd16;
    load_profile(3, pr);
    if (prof_valid[3] !== 1'b1) begin
      fail("profile 3 not valid after fixing its third segment");
    end

    // arm settings
    reg_write(16'h1100, 32'hFFFF_7000);
    reg_write(16'h1101, 32'h0000_9000);
    reg_write(16'h1102, 32'h0000_FF80);
    reg_write(16'h1103, 32'h0000_0123);
    reg_write(16'h1104, 32'h0000_FFFE);
    reg_check(16'h1100, 32'h0000_7000);
    reg_check(16'h1104, 32'h0000_FFFE);

    // accepted chirp: start, busy, scale and marker edges
    fire(0, e0);
    scale_probe = e0 + 6;
    check_chirp(e0, 0);
    if (scale_at_6_i != 16'((32'(profiles[0].amplitude) * 32'h7000) >> 16)) begin
      fail("scale not ready at edge 6");
    end
    reg_check(16'h1106, 32'd1);

    // retrigger spacing: C + 12 is ignored as busy, C + 13 is accepted
    for (int p = 0; p < 4; p++) begin
      cycles = (chirp_length(profiles[p]) + LANES - 1) / LANES;
      fire(p, e0);
      fire_at(p, e0 + cycles + 12);
      fire_at(p, e0 + cycles + 13);
      check_chirp(e0, p);
      check_chirp(e0 + cycles + 13, p);
      reg_check(16'h1105, 32'h2);
      reg_write(16'h1105, 32'h2);
      reg_check(16'h1105, 32'h0);
    end

    // a first boundary at every T mod L, and the shortest segments
    for (int r = 0; r < LANES + 1; r++) begin
      if (r < LANES) begin
        load_profile(7, make_profile(20 + r, 4, 16 + r, 16 + (r * 3 + 1) % LANES, 21 + r, 16));
      end else begin
        load_profile(7, make_profile(20 + r, 4, 16, 16, 16, 16));
      end
      fire(7, e0);
      check_chirp(e0, 7);
    end

    // a trigger held for three cycles is one chirp and two busy ignores
    @(negedge clk);
    trig_start   = 1'b1;
    trig_profile = 3'd1;
    e0 = edge_n + 1;
    wait_edges(3);
    trig_start = 1'b0;
    check_chirp(e0, 1);
    reg_check(16'h1105, 32'h2);
    reg_write(16'h1105, 32'h6);

    // invalid profiles: count 0, count 5, a short used segment
    for (int p = 4; p < 7; p++) begin
      fire(p, e0);
      expect_no_chirp($sformatf("invalid profile %0d", p));
      reg_check(16'h1105, 32'h4);
      reg_write(16'h1105, 32'h4);
    end
    reg_check(16'h1105, 32'h0);

    // status reads during a chirp: busy bit set
    pr = make_profile(9, 1, 400, 0, 0, 0);
    load_profile(7, pr);
    fire(7, e0);
    wait_edges(4);
    reg_check(16'h1105, 32'h1);
    while (engine_busy) begin
      @(negedge clk);
    end
    start_edges.delete();
    mark_edges.delete();
    busy_rise.delete();
    busy_fall.delete();

    // table write and readback through the lane model
    split(3'd2, 16'h4000 + 16'h012, 32'hCAFE_0001, rsp);
    if (rsp.busy) begin
      fail("table write refused while idle");
    end
    split(3'd2, 16'h4100 + 16'h0FF, 32'hCAFE_0002, rsp);
    split(3'd2, 16'h4200 + 16'h080, 32'hCAFE_0003, rsp);
    for (int k = 0; k < LANES; k++) begin
      split(3'd3, 16'h4000 + 16'(256 * (4 * k + 0)) + 16'h012, 32'd0, rsp);
      if (rsp.busy || rsp.data != 32'hCAFE_0001) begin
        fail($sformatf("lane %0d quarter sine I readback %08h", k, rsp.data));
      end
      split(3'd3, 16'h4000 + 16'(256 * (4 * k + 1)) + 16'h012, 32'd0, rsp);
      if (rsp.busy || rsp.data != 32'hCAFE_0001) begin
        fail($sformatf("lane %0d quarter sine Q readback %08h", k, rsp.data));
      end
      split(3'd3, 16'h4000 + 16'(256 * (4 * k + 2)) + 16'h0FF, 32'd0, rsp);
      if (rsp.busy || rsp.data != 32'hCAFE_0002) begin
        fail($sformatf("lane %0d arcsine I readback %08h", k, rsp.data));
      end
      split(3'd1, 16'h4000 + 16'(256 * (4 * k + 3)) + 16'h080, 32'd0, rsp);
      if (rsp.busy || rsp.data != 32'hCAFE_0003) begin
        fail($sformatf("lane %0d arcsine Q readback %08h", k, rsp.data));
      end
    end
    split(3'd3, 16'h4000 + 16'(256 * (4 * (LANES - 1) + 1)) + 16'h033, 32'd0, rsp);
    if (rsp.busy || rsp.data != {8'hA0 + 8'(LANES - 1), 8'd1, 8'h33, 8'h5A}) begin
      fail($sformatf("untouched entry readback %08h", rsp.data));
    end

    // table accesses during a chirp are refused, then served once idle
    fire(7, e0);
    wait_edges(3);
    e1 = lane_writes;
    split(3'd2, 16'h4000, 32'h1111_1111, rsp);
    if (!rsp.busy || lane_writes != e1) begin
      fail("table write during a chirp not refused");
    end
    split(3'd3, 16'h4000, 32'd0, rsp);
    if (!rsp.busy) begin
      fail("table read during a chirp not refused");
    end
    reg_check(16'h1000, profiles[0].f0[31:0]);
    while (engine_busy) begin
      @(negedge clk);
    end
    split(3'd2, 16'h4000, 32'h1111_1111, rsp);
    if (rsp.busy || lane_writes != e1 + 1) begin
      fail("table write after the chirp not served");
    end
    start_edges.delete();
    mark_edges.delete();
    busy_rise.delete();
    busy_fall.delete();

    // a table access and a trigger at the sequencer in the same cycle: trigger wins
    for (int delta = 0; delta < 8; delta++) begin
      fork
        split(3'd3, 16'h4000, 32'd0, rsp);
        begin
          wait_edges(delta);
          fire(1, e0);
        end
      join
      while (engine_busy) begin
        @(negedge clk);
      end
      if (start_edges.size() != 1) begin
        fail($sformatf("arbitration sweep %0d: trigger not accepted", delta));
      end
      start_edges.delete();
      mark_edges.delete();
      busy_rise.delete();
      busy_fall.delete();
    end
    if (collisions == 0) begin
      fail("arbitration sweep never met a trigger and an access in one cycle");
    end

    // a link reset during a read cancels its response
    rsp_q.delete();
    req_q.push_back('{kind: 3'd1, addr: 16'h1100, data: 32'd0, tag: 1'b1});
    while (!far_req_pop) begin
      @(negedge clk);
    end
    far_link_ready = 1'b0;
    wait_edges(20);
    far_link_ready = 1'b1;
    wait_edges(4);
    if (rsp_q.size() != 0) begin
      fail("response pushed across a link reset");
    end

    // unknown split kind on this link is answered busy
    split(3'd4, 16'h3000, 32'd0, rsp);
    if (!rsp.busy) begin
      fail("trace read on the core link not refused");
    end

    // a core reset returns every register to its default
    expected_count = int'(chirp_count);
    if (expected_count < 10) begin
      fail("chirp count too small");
    end
    core_reset(e0);
    wait_edges(4);
    reg_check(16'h1100, 32'h0000_8000);
    reg_check(16'h1102, 32'h0);
    reg_check(16'h1000, 32'h0);
    reg_check(16'h1106, 32'h0);
    if (prof_valid !== 8'h00) begin
      fail("profiles valid after the second reset");
    end

    // pin sampled high first at edge R: a trigger at R + 2 is dropped, one at R + 3 reaches
    // acceptance (and is ignored there, because the reset cleared every profile)
    core_reset(e0);
    fire_at(0, e0 + 2);
    wait_edges(8);
    reg_check(16'h1105, 32'h0);
    core_reset(e0);
    fire_at(0, e0 + 3);
    wait_edges(8);
    reg_check(16'h1105, 32'h4);

    // a chirp cut by a reset: marker and busy drop, and the next trigger runs normally
    core_reset(e0);
    wait_edges(4);
    load_profile(0, make_profile(1, 2, 20, 30, 0, 0));
    fire(0, e0);
    wait_edges(6);
    rst_n_pin = 1'b0;
    wait_edges(4);
    if (engine_busy || u_sequencer.mark_line != '0) begin
      fail("chirp state survives a core reset");
    end
    rst_n_pin = 1'b1;
    wait_edges(4);
    start_edges.delete();
    mark_edges.delete();
    busy_rise.delete();
    busy_fall.delete();
    load_profile(0, make_profile(1, 2, 20, 30, 0, 0));
    fire(0, e0);
    check_chirp(e0, 0);

    wait_edges(10);
    $display("tb_core: %0d lane writes, %0d lane reads, %0d collisions, chirp count before reset %0d",
             lane_writes, lane_reads, collisions, expected_count);
    if (errors == 0) begin
      $display("CORE UNIT PASS");
    end else begin
      $display("CORE UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("CORE UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
