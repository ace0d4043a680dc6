// Trigger driver, per-sample chirp reference and DAC checker
`timescale 1ns/1ps

module lancelet_tb_dac (
  input  logic                                 clk,
  input  logic                                 rst_n,
  output logic                                 trig_start,
  output logic [2:0]                           trig_profile,
  input  logic                                 mark_start,
  input  logic [lancelet_tb_pkg::DAC_BITS-1:0] dac_i,
  input  logic [lancelet_tb_pkg::DAC_BITS-1:0] dac_q
);

  import lancelet_tb_pkg::*;

  // Core registers as the bench has written them
  logic [39:0] f0 [8];
  logic [39:0] p0 [8];
  logic [15:0] amplitude [8];
  logic [2:0]  segments [8];
  logic [39:0] slope [8][4];
  logic [23:0] length [8][4];
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic [15:0] offset_i;
  logic [15:0] offset_q;
  logic [15:0] skew;
  logic [2:1]  flags;
  int          chirp_count;

  // Table contents as loaded
  bit [31:0] sine_table [256];
  bit [31:0] arcsine_table [2][256];
  bit        arcsine_loaded [2][256];

  // Expected DAC words by cycle
  logic [DAC_BITS-1:0] expect_i [longint];
  logic [DAC_BITS-1:0] expect_q [longint];
  bit          expect_mark [longint];
  int          expect_count [longint];
  int          expect_chirp [longint];
  longint      expect_first [longint];

  longint cycle;
  bit     check_on;
  bit     in_reset;
  longint soft_from;
  longint soft_to;
  longint accept_from;
  longint next_free;
  longint last_accept;
  int     chirps;
  longint samples_checked;
  longint cycles_checked;
  bit     arcsine_missing;
  bit     boundary_seen [LANES];

  initial begin
    trig_start = 1'b0;
    trig_profile = 3'd0;
    cycle = 0;
    check_on = 1'b0;
    in_reset = 1'b0;
    soft_from = -1;
    soft_to = -2;
    accept_from = 0;
    next_free = 0;
    last_accept = -1000;
    chirps = 0;
    samples_checked = 0;
    cycles_checked = 0;
    arcsine_missing = 1'b0;
    foreach (boundary_seen[r]) boundary_seen[r] = 1'b0;
    for (int i = 0; i < 256; i++) begin
      sine_table[i] = 32'h0;
      arcsine_table[0][i] = 32'h0;
      arcsine_table[1][i] = 32'h0;
      arcsine_loaded[0][i] = 1'b0;
      arcsine_loaded[1][i] = 1'b0;
    end
    reset_registers();
  end

  function automatic void reset_registers();
    for (int p = 0; p < 8; p++) begin
      f0[p] = 40'h0;
      p0[p] = 40'h0;
      amplitude[p] = 16'h0;
      segments[p] = 3'd0;
      for (int j = 0; j < 4; j++) begin
        slope[p][j] = 40'h0;
        length[p][j] = 24'h0;
      end
    end
    gain_i = 16'h8000;
    gain_q = 16'h8000;
    offset_i = 16'h0;
    offset_q = 16'h0;
    skew = 16'h0;
    flags = 2'b00;
    chirp_count = 0;
  endfunction

  // Register map of the core domain
  function automatic void register_write(bit [15:0] address, bit [31:0] data);
    int p;
    int offset;
    int j;
    if (address >= A_PROFILE && address < A_GAIN_I) begin
      p = int'(address - A_PROFILE) >> 5;
      offset = int'(address) & 31;
      if (offset == P_F0_LO) f0[p][31:0] = data;
      else if (offset == P_F0_HI) f0[p][39:32] = data[7:0];
      else if (offset == P_P0_LO) p0[p][31:0] = data;
      else if (offset == P_P0_HI) p0[p][39:32] = data[7:0];
      else if (offset == P_AMPLITUDE) amplitude[p] = data[15:0];
      else if (offset == P_SEGMENTS) segments[p] = data[2:0];
      else if (offset >= 8 && offset < 24) begin
        j = (offset - 8) / 4;
        case ((offset - 8) % 4)
          0: slope[p][j][31:0] = data;
          1: slope[p][j][39:32] = data[7:0];
          2: length[p][j] = data[23:0];
          default: ;
        endcase
      end
    end else begin
      case (address)
        A_GAIN_I: gain_i = data[15:0];
        A_GAIN_Q: gain_q = data[15:0];
        A_OFFSET_I: offset_i = data[15:0];
        A_OFFSET_Q: offset_q = data[15:0];
        A_IQ_SKEW: skew = data[15:0];
        A_CORE_STATUS: flags = flags & ~data[2:1];
        default: ;
      endcase
    end
  endfunction

  // Expected read value with the engine idle
  function automatic bit [31:0] register_value(bit [15:0] address);
    int p;
    int offset;
    int j;
    if (address >= A_PROFILE && address < A_GAIN_I) begin
      p = int'(address - A_PROFILE) >> 5;
      offset = int'(address) & 31;
      if (offset == P_F0_LO) return f0[p][31:0];
      if (offset == P_F0_HI) return {24'h0, f0[p][39:32]};
      if (offset == P_P0_LO) return p0[p][31:0];
      if (offset == P_P0_HI) return {24'h0, p0[p][39:32]};
      if (offset == P_AMPLITUDE) return {16'h0, amplitude[p]};
      if (offset == P_SEGMENTS) return {29'h0, segments[p]};
      if (offset >= 8 && offset < 24) begin
        j = (offset - 8) / 4;
        case ((offset - 8) % 4)
          0: return slope[p][j][31:0];
          1: return {24'h0, slope[p][j][39:32]};
          2: return {8'h0, length[p][j]};
          default: return 32'h0;
        endcase
      end
      return 32'h0;
    end
    case (address)
      A_GAIN_I: return {16'h0, gain_i};
      A_GAIN_Q: return {16'h0, gain_q};
      A_OFFSET_I: return {16'h0, offset_i};
      A_OFFSET_Q: return {16'h0, offset_q};
      A_IQ_SKEW: return {16'h0, skew};
      A_CORE_STATUS: return {29'h0, flags, 1'b0};
      A_CHIRP_COUNT: return {16'h0, 16'(chirp_count)};
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit profile_valid(int p);
    if (segments[p] < 1 || segments[p] > 4) return 1'b0;
    for (int j = 0; j < int'(segments[p]); j++)
      if (length[p][j] < 16) return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint profile_samples(int p);
    longint total;
    total = 0;
    for (int j = 0; j < int'(segments[p]) && j < 4; j++) total += longint'(length[p][j]);
    return total;
  endfunction

  function automatic longint profile_cycles(int p);
    return chirp_cycles(profile_samples(p));
  endfunction

  // Quarter-wave lookup with complement fold
  function automatic int sine_of(bit [17:0] x);
    bit [15:0] position;
    bit [31:0] word;
    int value;
    int step;
    int m;
    position = x[15:0];
    if (x[16]) position = ~position;
    word = sine_table[position[15:8]];
    value = signed16(word[15:0]);
    step = signed16(word[31:16]);
    m = value + ((step * int'(position[7:0])) >>> 8);
    m = signed16(16'(m));
    if (x[17]) m = signed16(16'(-m));
    return m;
  endfunction

  // Scale, offset, saturation, arcsine and clip
  function automatic bit [9:0] dac_code(int y, int scale, int offset, int arm);
    longint product;
    longint w;
    int u;
    int address;
    int fraction;
    bit [31:0] word;
    int value;
    int step;
    int r;
    int code;
    product = longint'(y) * longint'(scale);
    w = (product >>> 15) + longint'(offset);
    if (w > 32767) w = 32767;
    if (w < -32768) w = -32768;
    u = (w < 0) ? int'(-w) : int'(w);
    if (u > 32767) u = 32767;
    address = u >> 7;
    fraction = u & 127;
    if (!arcsine_loaded[arm][address]) arcsine_missing = 1'b1;
    word = arcsine_table[arm][address];
    value = signed16(word[15:0]);
    step = signed16(word[31:16]);
    r = value + ((step * fraction) >>> 7);
    code = (r + 16) >>> 5;
    if (w < 0) code = -code;
    if (code > 511) code = 511;
    if (code < -511) code = -511;
    return 10'(code);
  endfunction

  // Per-sample recursion of one chirp, laid out by lane and cycle
  function automatic void schedule_chirp(int p, longint edge_in);
    longint total;
    longint cycles;
    bit [39:0] frequency;
    bit [39:0] phase;
    bit [17:0] x;
    bit [17:0] skew_word;
    int segment;
    longint segment_end;
    longint boundary;
    int scale_i;
    int scale_q;
    logic [DAC_BITS-1:0] word_i;
    logic [DAC_BITS-1:0] word_q;
    longint t;
    longint at;
    int count;
    total = profile_samples(p);
    cycles = chirp_cycles(total);
    frequency = f0[p];
    phase = p0[p];
    segment = 0;
    segment_end = longint'(length[p][0]);
    scale_i = int'((32'(amplitude[p]) * 32'(gain_i)) >> 16);
    scale_q = int'((32'(amplitude[p]) * 32'(gain_q)) >> 16);
    skew_word = {{2{skew[15]}}, skew};
    arcsine_missing = 1'b0;
    boundary = 0;
    for (int j = 0; j + 1 < int'(segments[p]); j++) begin
      boundary += longint'(length[p][j]);
      boundary_seen[boundary % LANES] = 1'b1;
    end
    t = 0;
    for (longint n = 0; n < cycles; n++) begin
      word_i = '0;
      word_q = '0;
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (t < total) begin
          while (t >= segment_end) begin
            segment++;
            segment_end += longint'(length[p][segment]);
          end
          x = phase[39:22];
          word_i[10 * lane +: 10] = dac_code(sine_of(x + 18'h10000), scale_i, signed16(offset_i), 0);
          word_q[10 * lane +: 10] = dac_code(sine_of(x + skew_word), scale_q, signed16(offset_q), 1);
          phase = phase + frequency;
          frequency = frequency + slope[p][segment];
          count++;
          t++;
        end
      end
      at = edge_in + 19 + n;
      expect_i[at] = word_i;
      expect_q[at] = word_q;
      expect_mark[at] = (n == 0);
      expect_count[at] = count;
      expect_chirp[at] = chirps;
      expect_first[at] = LANES * n;
    end
    if (arcsine_missing)
      fail($sformatf("bench: chirp %0d of profile %0d needs an arcsine entry that was not loaded", chirps, p));
    chirps++;
    chirp_count++;
    last_accept = edge_in;
    next_free = edge_in + cycles + 13;
  endfunction

  // Acceptance rules for a trigger captured at edge_in
  function automatic bit evaluate_trigger(int p, longint edge_in);
    if (in_reset || edge_in < accept_from) return 1'b0;
    if (edge_in < next_free) begin
      flags[1] = 1'b1;
      return 1'b0;
    end
    if (!profile_valid(p)) begin
      flags[2] = 1'b1;
      return 1'b0;
    end
    schedule_chirp(p, edge_in);
    return 1'b1;
  endfunction

  // Trigger requests are served by one process, so the callers stay small
  bit     request_pending;
  bit     request_exact;
  longint request_edge;
  int     request_profile;
  int     request_hold;

  realtime request_done_time;

  initial begin
    request_pending = 1'b0;
    request_done_time = -1.0;
    forever begin
      wait (request_pending);
      if ($realtime != request_done_time) @(negedge clk);
      if (request_exact) begin
        if (cycle > request_edge - 1)
          fail($sformatf("bench: trigger for edge %0d requested at cycle %0d", request_edge, cycle));
        while (cycle < request_edge - 1) @(negedge clk);
      end
      for (int k = 0; k < request_hold; k++) begin
        trig_start = 1'b1;
        trig_profile = 3'(request_profile);
        void'(evaluate_trigger(request_profile, cycle + 1));
        @(negedge clk);
      end
      trig_start = 1'b0;
      request_done_time = $realtime;
      request_pending = 1'b0;
    end
  end

  // Trigger held for some cycles from the next negative edge
  task automatic trigger(input int p, input int hold = 1);
    request_exact = 1'b0;
    request_profile = p;
    request_hold = hold;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // Trigger captured exactly at edge_in
  task automatic trigger_at(input longint edge_in, input int p);
    request_exact = 1'b1;
    request_edge = edge_in;
    request_profile = p;
    request_hold = 1;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic wait_idle();
    while (cycle < next_free + 2) @(negedge clk);
  endtask

  function automatic bit busy_now();
    return cycle < next_free;
  endfunction

  // Domain reset seen on the pin
  always @(posedge clk) begin
    cycle++;
    if (!rst_n && !in_reset) begin
      longint keys [$];
      in_reset = 1'b1;
      soft_from = cycle;
      soft_to = cycle + 3;
      foreach (expect_i[key]) if (key > soft_to) keys.push_back(key);
      foreach (keys[k]) begin
        expect_i.delete(keys[k]);
        expect_q.delete(keys[k]);
        expect_mark.delete(keys[k]);
        expect_count.delete(keys[k]);
        expect_chirp.delete(keys[k]);
        expect_first.delete(keys[k]);
      end
      reset_registers();
      next_free = 0;
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      accept_from = cycle + 3;
    end
  end

  // Every lane of both arms and the marker, every cycle
  always @(negedge clk) begin
    logic [DAC_BITS-1:0] want_i;
    logic [DAC_BITS-1:0] want_q;
    bit want_mark;
    int count;
    int chirp;
    longint first;
    longint n;
    n = cycle;
    want_i = '0;
    want_q = '0;
    want_mark = 1'b0;
    count = 0;
    chirp = -1;
    first = 0;
    if (expect_i.exists(n)) begin
      want_i = expect_i[n];
      want_q = expect_q[n];
      want_mark = expect_mark[n];
      count = expect_count[n];
      chirp = expect_chirp[n];
      first = expect_first[n];
      expect_i.delete(n);
      expect_q.delete(n);
      expect_mark.delete(n);
      expect_count.delete(n);
      expect_chirp.delete(n);
      expect_first.delete(n);
    end
    if (check_on) begin
      if (n >= soft_from && n <= soft_to) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (dac_i[10 * lane +: 10] !== want_i[10 * lane +: 10] && dac_i[10 * lane +: 10] !== 10'h0)
            fail($sformatf("dac: core reset, cycle %0d lane %0d I is 0x%03h, expected 0x%03h or idle",
                           n, lane, dac_i[10 * lane +: 10], want_i[10 * lane +: 10]));
          if (dac_q[10 * lane +: 10] !== want_q[10 * lane +: 10] && dac_q[10 * lane +: 10] !== 10'h0)
            fail($sformatf("dac: core reset, cycle %0d lane %0d Q is 0x%03h, expected 0x%03h or idle",
                           n, lane, dac_q[10 * lane +: 10], want_q[10 * lane +: 10]));
        end
        if (mark_start !== want_mark && mark_start !== 1'b0)
          fail($sformatf("dac: core reset, cycle %0d marker is %b", n, mark_start));
      end else if (dac_i !== want_i || dac_q !== want_q || mark_start !== want_mark) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (dac_i[10 * lane +: 10] !== want_i[10 * lane +: 10] ||
              dac_q[10 * lane +: 10] !== want_q[10 * lane +: 10])
            fail($sformatf("dac: cycle %0d lane %0d (chirp %0d sample %0d, %0d cycles after the trigger edge) I 0x%03h Q 0x%03h, expected I 0x%03h Q 0x%03h",
                           n, lane, chirp, (chirp >= 0) ? first + lane : -1, n - last_accept,
                           dac_i[10 * lane +: 10], dac_q[10 * lane +: 10],
                           want_i[10 * lane +: 10], want_q[10 * lane +: 10]));
        end
        fail($sformatf("dac: cycle %0d marker %b, expected %b (last accepted trigger at edge %0d)",
                       n, mark_start, want_mark, last_accept));
      end else if (count > 0) begin
        samples_checked += count;
        cycles_checked++;
      end
    end
  end

endmodule
