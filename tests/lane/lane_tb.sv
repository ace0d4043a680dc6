// Unit testbench for lancelet_lane: every code and phase checked against a per-sample model

module lane_tb #(
  parameter int LANES = 4
);

  localparam int ARCSINE_FULL_I = 511;
  // above 511 on Q so that the clip is exercised
  localparam int ARCSINE_FULL_Q = 530;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #0.339 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // broadcast
  logic        start = 1'b0;
  logic [39:0] f0 = '0;
  logic [39:0] p0 = '0;
  logic [39:0] slope [4];
  logic [25:0] bound [3];
  logic [25:0] length = '0;
  logic [2:0]  seg_count = '0;
  logic [15:0] scale_i = '0;
  logic [15:0] scale_q = '0;
  logic [15:0] offset_i = '0;
  logic [15:0] offset_q = '0;
  logic [15:0] skew = '0;

  // table port
  logic        tbl_write = 1'b0;
  logic        tbl_read = 1'b0;
  logic [1:0]  tbl_class = '0;
  logic [7:0]  tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic [31:0] tbl_rdata [LANES];
  logic [9:0]  code_i [LANES];
  logic [9:0]  code_q [LANES];
  logic [39:0] lane_phase [LANES];
  logic [39:0] lane_frequency [LANES];

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    lancelet_lane #(.LANES(LANES), .LANE(k)) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .start     (start),
      .f0        (f0),
      .p0        (p0),
      .slope0    (slope[0]),
      .slope1    (slope[1]),
      .slope2    (slope[2]),
      .slope3    (slope[3]),
      .bound1    (bound[0]),
      .bound2    (bound[1]),
      .bound3    (bound[2]),
      .length    (length),
      .seg_count (seg_count),
      .scale_i   (scale_i),
      .scale_q   (scale_q),
      .offset_i  (offset_i),
      .offset_q  (offset_q),
      .skew      (skew),
      .tbl_write (tbl_write),
      .tbl_read  (tbl_read),
      .tbl_class (tbl_class),
      .tbl_addr  (tbl_addr),
      .tbl_wdata (tbl_wdata),
      .tbl_rdata (tbl_rdata[k]),
      .code_i    (code_i[k]),
      .code_q    (code_q[k])
    );

    // the full 40-bit phase is checked too, since the codes see only its top 18 bits
    assign lane_phase[k] = u_lane.phase;
    assign lane_frequency[k] = u_lane.u_phase_gen.frequency;
  end

  // table contents
  logic [31:0] quarter_sine [256];
  logic [31:0] arcsine_i [256];
  logic [31:0] arcsine_q [256];

  function automatic int round_real(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic logic [31:0] table_word(int value, int next);
    logic [15:0] slope_part;
    slope_part = 16'(next - value);
    return {slope_part, 16'(value)};
  endfunction

  task automatic build_tables();
    real pi;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 256; i++) begin
      quarter_sine[i] = table_word(round_real(32767.0 * $sin(pi * i / 512.0)),
                                   round_real(32767.0 * $sin(pi * (i + 1) / 512.0)));
      arcsine_i[i] = table_word(round_real(32.0 * ARCSINE_FULL_I * (2.0 / pi) * $asin(i / 256.0)),
                                round_real(32.0 * ARCSINE_FULL_I * (2.0 / pi) * $asin((i + 1) / 256.0)));
      arcsine_q[i] = table_word(round_real(32.0 * ARCSINE_FULL_Q * (2.0 / pi) * $asin(i / 256.0)),
                                round_real(32.0 * ARCSINE_FULL_Q * (2.0 / pi) * $asin((i + 1) / 256.0)));
    end
  endtask

  // per-sample model
  int clipped = 0;

  function automatic int table_value(logic [31:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic int table_slope(logic [31:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  function automatic int model_code(logic [17:0] x, logic [15:0] k, logic [15:0] o, bit q_arm);
    logic [15:0] folded;
    logic [31:0] entry;
    int          m;
    int          y;
    longint      z;
    int          w;
    int          u;
    int          r;
    int          code;
    folded = x[16] ? ~x[15:0] : x[15:0];
    entry = quarter_sine[folded[15:8]];
    m = table_value(entry) + ((table_slope(entry) * int'(folded[7:0])) >>> 8);
    y = x[17] ? -m : m;
    z = (longint'(y) * longint'(k)) >>> 15;
    w = int'(z) + int'(signed'(o));
    if (w > 32767) w = 32767;
    if (w < -32768) w = -32768;
    u = (w < 0) ? -w : w;
    if (u > 32767) u = 32767;
    entry = q_arm ? arcsine_q[u[14:7]] : arcsine_i[u[14:7]];
    r = table_value(entry) + ((table_slope(entry) * (u & 127)) >>> 7);
    code = (r + 16) >>> 5;
    if (w < 0) code = -code;
    if (code > 511 || code < -511) clipped++;
    if (code > 511) code = 511;
    if (code < -511) code = -511;
    return code;
  endfunction

  // expected codes by cycle and lane, 0 where absent
  int          expected_i [int];
  int          expected_q [int];
  logic [39:0] expected_phase [int];
  int          phase_checked = 0;
  int errors = 0;
  int checked = 0;
  int nonzero = 0;
  bit checking = 1'b0;

  function automatic int lookup(ref int table_of [int], input int key);
    return table_of.exists(key) ? table_of[key] : 0;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int k = 0; k < LANES; k++) begin
        int want_i;
        int want_q;
        want_i = lookup(expected_i, cycle * LANES + k);
        want_q = lookup(expected_q, cycle * LANES + k);
        if (code_i[k] !== 10'(want_i) || code_q[k] !== 10'(want_q)) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR edge %0d lane %0d: code_i %0d code_q %0d, expected %0d %0d", cycle, k,
                   signed'(code_i[k]), signed'(code_q[k]), want_i, want_q);
          end
        end
        checked++;
        if (want_i != 0 || want_q != 0) nonzero++;
        if (expected_phase.exists(cycle * LANES + k)) begin
          phase_checked++;
          if (lane_phase[k] !== expected_phase[cycle * LANES + k]) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR edge %0d lane %0d: phase %h, expected %h", cycle, k, lane_phase[k],
                       expected_phase[cycle * LANES + k]);
            end
          end
        end
      end
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int edge_number);
    if (cycle > edge_number) begin
      $fatal(1, "stimulus late: edge %0d already passed", edge_number);
    end
    while (cycle < edge_number) @(negedge clk);
  endtask

  // chirp under test
  logic [39:0] chirp_f0;
  logic [39:0] chirp_p0;
  logic [39:0] chirp_slope [4];
  int          chirp_length [4];
  int          chirp_segments;
  logic [15:0] chirp_scale_i;
  logic [15:0] chirp_scale_q;
  logic [15:0] chirp_offset_i;
  logic [15:0] chirp_offset_q;
  logic [15:0] chirp_skew;
  int          chirps = 0;

  function automatic int chirp_samples();
    int total;
    total = 0;
    for (int j = 0; j < chirp_segments; j++) total += chirp_length[j];
    return total;
  endfunction

  // Fills the expectations of a chirp whose trigger is edge 0 = first_edge.
  task automatic expect_chirp(int first_edge);
    logic [39:0] f;
    logic [39:0] p;
    logic [17:0] x;
    int          total;
    int          segment;
    int          segment_end;
    int          key;
    f = chirp_f0;
    p = chirp_p0;
    total = chirp_samples();
    segment = 0;
    segment_end = chirp_length[0];
    for (int t = 0; t < total; t++) begin
      if (t == segment_end) begin
        segment++;
        segment_end += chirp_length[segment];
      end
      x = p[39:22];
      key = (first_edge + 18 + t / LANES) * LANES + t % LANES;
      if (expected_i.exists(key)) $fatal(1, "overlapping expectations");
      expected_i[key] = model_code(x + 18'h10000, chirp_scale_i, chirp_offset_i, 1'b0);
      expected_phase[(first_edge + 5 + t / LANES) * LANES + t % LANES] = p;
      expected_q[key] = model_code(x + {{2{chirp_skew[15]}}, chirp_skew}, chirp_scale_q, chirp_offset_q, 1'b1);
      p = p + f;
      f = f + chirp_slope[segment];
    end
  endtask

  // Drives a chirp as the sequencer would: broadcast and start registered at edge 2,
  // offsets and skew replaced after edge 3, scale after edge 6.
  task automatic launch_chirp(int first_edge);
    int total;
    expect_chirp(first_edge);
    total = 0;
    wait_until(first_edge + 2);
    start = 1'b1;
    f0 = chirp_f0;
    p0 = chirp_p0;
    for (int j = 0; j < 4; j++) slope[j] = chirp_slope[j];
    for (int j = 0; j < 3; j++) begin
      total += chirp_length[j];
      // bounds past the last segment carry junk
      bound[j] = (j < chirp_segments - 1) ? 26'(total) : 26'($urandom);
    end
    length = 26'(chirp_samples());
    seg_count = 3'(chirp_segments);
    step();
    start = 1'b0;
    offset_i = chirp_offset_i;
    offset_q = chirp_offset_q;
    skew = chirp_skew;
    wait_until(first_edge + 6);
    scale_i = chirp_scale_i;
    scale_q = chirp_scale_q;
    chirps++;
  endtask

  // Last lane after a 16-sample first segment with slopes 1 then 3 from zero. At ten lanes
  // it mixes in its first step and must hold f = 25 and p = 177 in cycle 1.
  task automatic check_last_lane_start(int first_edge);
    int          t;
    int          f;
    int          p;
    logic [39:0] want_f;
    logic [39:0] want_p;
    t = 2 * LANES - 1;
    f = (t <= 16) ? t : 16 + 3 * (t - 16);
    p = (t <= 16) ? t * (t - 1) / 2 : 120 + (t - 16) * (16 + 16 + 3 * (t - 17)) / 2;
    want_f = 40'(f);
    want_p = 40'(p);
    wait_until(first_edge + 6);
    if (lane_frequency[LANES-1] !== want_f || lane_phase[LANES-1] !== want_p) begin
      errors++;
      $display("ERROR lane %0d sample %0d: f %0d p %0d, expected %0d %0d", LANES - 1, t,
               lane_frequency[LANES-1], lane_phase[LANES-1], want_f, want_p);
    end else begin
      $display("lane %0d sample %0d after a 16-sample first segment: f %0d p %0d", LANES - 1, t,
               lane_frequency[LANES-1], lane_phase[LANES-1]);
    end
  endtask

  function automatic logic [39:0] random40();
    return {8'($urandom), 32'($urandom)};
  endfunction

  // slopes small enough to keep a chirp's frequency in a sensible range
  function automatic logic [39:0] random_slope(int bits);
    logic [39:0] value;
    value = random40() >> (40 - bits);
    if ($urandom % 2 == 1) value = -value;
    return value;
  endfunction

  task automatic random_chirp(int segments);
    chirp_f0 = random40();
    chirp_p0 = random40();
    chirp_segments = segments;
    for (int j = 0; j < 4; j++) begin
      chirp_slope[j] = ($urandom % 3 == 0) ? random40() : random_slope(30 + j * 2);
      chirp_length[j] = 16 + int'($urandom % 20);
    end
    chirp_scale_i = 16'($urandom);
    chirp_scale_q = 16'($urandom);
    chirp_offset_i = 16'($urandom % 4096) - 16'd2048;
    chirp_offset_q = ($urandom % 4 == 0) ? 16'($urandom) : 16'($urandom % 4096) - 16'd2048;
    chirp_skew = 16'($urandom);
  endtask

  // One phase word on entry 100 in both quadrant signs and at full scale, then every fraction of it
  task automatic wide_chirp(int n);
    chirp_f0 = '0;
    chirp_p0 = 40'hD9_3C00_0000;
    chirp_segments = 1;
    for (int j = 0; j < 4; j++) begin
      chirp_slope[j] = '0;
      chirp_length[j] = 16;
    end
    chirp_scale_i = 16'h4000;
    chirp_scale_q = 16'h4000;
    chirp_offset_i = '0;
    chirp_offset_q = '0;
    chirp_skew = 16'h3647;
    case (n)
      0: chirp_skew = '0;
      2: chirp_p0 = 40'h59_3C00_0000;
      3: begin
        chirp_scale_i = 16'hFFFE;
        chirp_scale_q = 16'hFFFE;
      end
      4: begin
        chirp_f0 = 40'h00_0040_0000;
        chirp_p0 = 40'hD9_0000_0000;
        chirp_length[0] = 256;
        chirp_offset_i = 16'h2000;
        chirp_offset_q = 16'hE000;
      end
      default: ;
    endcase
  endtask

  function automatic int chirp_cycles();
    return (chirp_samples() + LANES - 1) / LANES;
  endfunction

  // table port
  task automatic write_table(int table_class, ref logic [31:0] contents [256]);
    for (int a = 0; a < 256; a++) begin
      tbl_write = 1'b1;
      tbl_class = 2'(table_class);
      tbl_addr = 8'(a);
      tbl_wdata = contents[a];
      step();
    end
    tbl_write = 1'b0;
  endtask

  function automatic logic [31:0] table_entry(int table_class, int a);
    case (table_class)
      0, 1: return quarter_sine[a];
      2: return arcsine_i[a];
      default: return arcsine_q[a];
    endcase
  endfunction

  // Reads every entry of every macro back to back. The read sampled at edge n must
  // appear after edge n + 3 and not before.
  task automatic read_back();
    int          issued [int];
    int          table_errors;
    logic [31:0] want;
    table_errors = 0;
    for (int n = 0; n < 4 * 256 + 6; n++) begin
      if (n < 4 * 256) begin
        tbl_read = 1'b1;
        tbl_class = 2'(n / 256);
        tbl_addr = 8'(n % 256);
        issued[cycle + 1] = n;
      end else begin
        tbl_read = 1'b0;
      end
      step();
      if (issued.exists(cycle - 3)) begin
        want = table_entry(issued[cycle - 3] / 256, issued[cycle - 3] % 256);
        for (int k = 0; k < LANES; k++) begin
          if (tbl_rdata[k] !== want) table_errors++;
        end
      end else if (n >= 4 * 256 + 3) begin
        // held after the last read
        want = table_entry(3, 255);
        for (int k = 0; k < LANES; k++) begin
          if (tbl_rdata[k] !== want) table_errors++;
        end
      end
    end
    if (table_errors != 0) begin
      errors += table_errors;
      $display("ERROR table read-back: %0d mismatches", table_errors);
    end else begin
      $display("table read-back: 4 x 256 entries in %0d lanes, read latency 3", LANES);
    end
  endtask

  initial begin
    int edge0;
    int first_code_edge;

    void'($urandom(20260101));
    for (int j = 0; j < 4; j++) slope[j] = '0;
    for (int j = 0; j < 3; j++) bound[j] = '0;
    build_tables();
    // The kit's SRAM model ORs a written word into the old one, so the word V = 30000, S = 20000 goes in
    // with the first load and stays at entry 100 for the whole run
    quarter_sine[100] = {16'd20000, 16'd30000};

    // reset
    step(6);
    rst = 1'b0;
    step(2);
    checking = 1'b1;

    // tables
    write_table(0, quarter_sine);
    write_table(1, arcsine_i);
    write_table(2, arcsine_q);
    step(2);
    read_back();
    step(4);

    // Entry 100 takes m to 48750 and y to -48750
    for (int n = 0; n < 5; n++) begin
      int worked_i [4] = '{273, 273, -273, 511};
      wide_chirp(n);
      edge0 = cycle + 3;
      launch_chirp(edge0);
      if (n < 4) begin
        for (int t = 0; t < 16; t++) begin
          if (expected_i[(edge0 + 18 + t / LANES) * LANES + t % LANES] != worked_i[n]) begin
            errors++;
            $display("ERROR wide chirp %0d sample %0d: model gives I %0d, worked out %0d", n, t,
                     expected_i[(edge0 + 18 + t / LANES) * LANES + t % LANES], worked_i[n]);
          end
        end
      end
      wait_until(edge0 + chirp_cycles() + 20);
    end

    // chirp of 131 samples, one segment; cosine of phase 0 gives a large first code
    random_chirp(1);
    chirp_p0 = '0;
    chirp_length[0] = 131;
    chirp_scale_i = 16'd24000;
    chirp_offset_i = 16'd0;
    edge0 = cycle + 4;
    first_code_edge = edge0 + 18;
    launch_chirp(edge0);
    wait_until(first_code_edge - 1);
    if (code_i[0] !== 10'd0) begin
      errors++;
      $display("ERROR code before edge 18 of the chirp");
    end
    wait_until(first_code_edge);
    if (code_i[0] === 10'd0 || code_i[0] !== 10'(expected_i[first_code_edge * LANES])) begin
      errors++;
      $display("ERROR sample 0 not at edge 18 of the chirp");
    end else begin
      $display("sample 0 of lane 0 at edge 18 (code %0d)", signed'(code_i[0]));
    end
    wait_until(edge0 + chirp_cycles() + 20);

    // a boundary at every T mod L, with the first boundary at 16 to 15 + L
    for (int r = 0; r < LANES; r++) begin
      random_chirp(4);
      chirp_length[0] = 16 + r;
      chirp_length[1] = 16 + (r * 3 + 1) % LANES;
      chirp_length[2] = 21 + (r * 5 + 2) % LANES;
      chirp_length[3] = 16 + r;
      edge0 = cycle + 3;
      launch_chirp(edge0);
      wait_until(edge0 + chirp_cycles() + 20);
    end

    // Shortest segments: above eight lanes some lanes mix in cycle 0 and two boundaries
    // can fall in adjacent cycles. The first chirp is the slope 1 then 3 case from zero.
    for (int r = 0; r < LANES + 1; r++) begin
      random_chirp(4);
      for (int j = 0; j < 4; j++) chirp_length[j] = 16;
      if (r == 0) begin
        chirp_f0 = '0;
        chirp_p0 = '0;
        chirp_slope[0] = 40'd1;
        chirp_slope[1] = 40'd3;
        chirp_segments = 2;
      end else begin
        chirp_length[0] = 16 + (r - 1) % 4;
        chirp_length[1] = 16 + (r - 1) % 3;
        chirp_length[2] = 16 + (r - 1);
      end
      edge0 = cycle + 3;
      launch_chirp(edge0);
      if (r == 0) check_last_lane_start(edge0);
      wait_until(edge0 + chirp_cycles() + 20);
    end

    // other segment counts and longer segments
    for (int n = 0; n < 12; n++) begin
      random_chirp(1 + n % 4);
      if (n >= 8) begin
        for (int j = 0; j < 4; j++) chirp_length[j] = 16 + int'($urandom % 200);
      end
      edge0 = cycle + 3;
      launch_chirp(edge0);
      wait_until(edge0 + chirp_cycles() + 20);
    end

    // back to back at the minimum spacing of C + 13
    edge0 = cycle + 3;
    for (int n = 0; n < 6; n++) begin
      random_chirp(1 + n % 4);
      launch_chirp(edge0);
      edge0 = edge0 + chirp_cycles() + 13;
    end
    wait_until(edge0 + 20);

    checking = 1'b0;
    $display("chirps %0d, codes checked %0d (%0d lane cycles with a nonzero code, %0d codes clipped), phases checked %0d, errors %0d",
             chirps, checked * 2, nonzero, clipped, phase_checked, errors);
    if (errors == 0) begin
      $display("LANE TB PASS");
    end else begin
      $display("LANE TB FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
