// Phase recursion of one lane. Lane LANE holds sample 8n + LANE in cycle n, so in a
// segment of slope s the frequency F steps by 8s and the phase P by H = 8F + 28s, with
// H fed forward as 8F(n-1) + G(n). Around a boundary every increment is a 92s or 8s term
// of the old or new slope plus a small multiple of E = s_new - s_old, so each is one
// short carry-save tree from registered operands, resolved by a plain adder a cycle
// later. F(0), P(0), H(0) and H(1) are loaded as start values, which leaves the F and P
// loops one operand mux in front of one 40-bit adder.
module lancelet_phase_gen #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             begin_chirp,
  input  logic [39:0]      f0,
  input  logic [39:0]      p0,
  input  logic [3:0][39:0] slope,
  input  logic [2:0][25:0] bound,
  input  logic [25:0]      length,
  input  logic [2:0]       seg_count,
  output logic [39:0]      phase,
  output logic             sample_valid
);

  localparam logic [6:0] STEP_WEIGHT = 7'(8 * LANE + 28);

  // new-slope weight of the phase step in a mixing cycle, 28 - 7c + c(c-1)/2
  function automatic logic [4:0] new_phase_weight(logic [2:0] old_steps);
    int count;
    count = int'(old_steps);
    return 5'(28 - 7 * count + count * (count - 1) / 2);
  endfunction

  // digit of the non-adjacent form of a small constant, -1, 0 or 1
  function automatic int naf_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int i = 0; i <= position; i++) begin
      if (rest % 2 != 0) begin
        digit = 2 - rest % 4;
        rest = rest - digit;
      end else begin
        digit = 0;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  function automatic int naf_count(int value, int sign);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      if (naf_digit(value, i) == sign) count++;
    end
    return count;
  endfunction

  function automatic logic [39:0] scaled(logic [39:0] value, int shift, logic enable);
    return enable ? (value << shift) : 40'd0;
  endfunction

  // 92 s as 128 s - 32 s - 4 s
  function automatic logic [39:0] times_92(logic [39:0] value);
    return (value << 7) - (value << 5) - (value << 2);
  endfunction

  // start values of P and H in carry-save form
  // P(0) uses signed digits of k and k(k-1)/2 to stay within six rows. Every negative
  // digit owes a one: the first goes into the free carry LSB, the rest into one row.
  localparam int PHASE_LANE = LANE * (LANE - 1) / 2;

  // non-adjacent form digits of the start-value weights, two bits each (01 is +1, 11 is -1)
  function automatic logic [15:0] naf_digits(int value);
    logic [15:0] digits;
    digits = '0;
    for (int i = 0; i < 8; i++) begin
      if (naf_digit(value, i) == 1) begin
        digits[2*i +: 2] = 2'b01;
      end else if (naf_digit(value, i) == -1) begin
        digits[2*i +: 2] = 2'b11;
      end
    end
    return digits;
  endfunction

  localparam logic [15:0] LANE_DIGITS = naf_digits(LANE);
  localparam logic [15:0] PHASE_LANE_DIGITS = naf_digits(PHASE_LANE);

  localparam int P_NEGATIVE = naf_count(LANE, -1) + naf_count(PHASE_LANE, -1);
  localparam int P_ROWS = 1 + naf_count(LANE, 1) + naf_count(LANE, -1) + naf_count(PHASE_LANE, 1)
                          + naf_count(PHASE_LANE, -1) + ((P_NEGATIVE > 1) ? 1 : 0);

  logic [P_ROWS-1:0][39:0] p_start_terms;
  logic [7:0][39:0]        h_start_terms;
  logic [39:0]             p_start_sum;
  logic [39:0]             p_start_carry;
  logic [39:0]             h_start_sum;
  logic [39:0]             h_start_carry;

  always_comb begin
    int row;
    h_start_terms[0] = f0 << 3;
    for (int i = 0; i < 7; i++) begin
      h_start_terms[i+1] = scaled(slope[0], i, STEP_WEIGHT[i]);
    end
    row = 1;
    p_start_terms[0] = p0;
    for (int i = 0; i < 8; i++) begin
      if (LANE_DIGITS[2*i +: 2] == 2'b01) begin
        p_start_terms[row] = f0 << i;
        row++;
      end else if (LANE_DIGITS[2*i +: 2] == 2'b11) begin
        p_start_terms[row] = ~(f0 << i);
        row++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (PHASE_LANE_DIGITS[2*i +: 2] == 2'b01) begin
        p_start_terms[row] = slope[0] << i;
        row++;
      end else if (PHASE_LANE_DIGITS[2*i +: 2] == 2'b11) begin
        p_start_terms[row] = ~(slope[0] << i);
        row++;
      end
    end
    if (P_NEGATIVE > 1) begin
      p_start_terms[P_ROWS-1] = 40'(P_NEGATIVE - 1);
    end
  end

  logic [39:0] p_tree_carry;

  lancelet_csa_tree #(.OPERANDS(P_ROWS), .WIDTH(40)) u_csa_p_start (
    .operand (p_start_terms),
    .sum     (p_start_sum),
    .carry   (p_tree_carry)
  );

  assign p_start_carry = {p_tree_carry[39:1], p_tree_carry[0] | (P_NEGATIVE > 0)};

  lancelet_csa_tree #(.OPERANDS(8), .WIDTH(40)) u_csa_h_start (
    .operand (h_start_terms),
    .sum     (h_start_sum),
    .carry   (h_start_carry)
  );

  // boundary decode, entry 3 never used
  logic [3:0][25:0] boundary_offset;
  logic [3:0]       boundary_used;

  always_comb begin
    boundary_offset[3] = '0;
    boundary_used[3] = 1'b0;
    for (int b = 0; b < 3; b++) begin
      boundary_offset[b] = bound[b] - 26'(LANE);
      boundary_used[b] = seg_count > 3'(b + 1);
    end
  end

  // first boundary decoded straight from the broadcast
  logic       first_in_cycle_1;
  logic       first_in_cycle_2;
  logic [2:0] first_old;

  assign first_old = boundary_offset[0][2:0];
  assign first_in_cycle_1 = boundary_used[0] && bound[0] >= 26'(8 + LANE) && bound[0] <= 26'(15 + LANE);
  assign first_in_cycle_2 = boundary_used[0] && bound[0] >= 26'(16 + LANE) && bound[0] <= 26'(23 + LANE);

  // Boundary operands A = 92 s_old, B = 92 s_new and E = s_new - s_old. They move on
  // to the next boundary at the edge after the second mixed G is scheduled, which is
  // also the last cycle in which the mixed Cf tree reads E.
  logic [1:0]  operand_index;
  logic        operand_advance;
  logic [1:0]  old_index;
  logic [1:0]  new_index;
  logic [39:0] slope_old;
  logic [39:0] slope_new;
  logic [39:0] operand_a;
  logic [39:0] operand_b;
  logic [39:0] operand_e;

  assign old_index = begin_chirp ? 2'd0 : operand_index + 2'd1;
  assign new_index = begin_chirp ? 2'd1 : operand_index + 2'd2;
  assign slope_old = slope[old_index];
  assign slope_new = slope[new_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_index <= '0;
      operand_a <= '0;
      operand_b <= '0;
      operand_e <= '0;
    end else if (begin_chirp || operand_advance) begin
      operand_index <= begin_chirp ? 2'd0 : operand_index + 2'd1;
      operand_a <= begin_chirp ? times_92(slope[0]) : operand_b;
      operand_b <= times_92(slope_new);
      operand_e <= slope_new - slope_old;
    end
  end

  // increment schedule
  typedef enum logic [1:0] {
    STEP_PLAIN = 2'd0,
    STEP_MIX   = 2'd1,
    STEP_NEXT  = 2'd2
  } step_kind_t;

  logic [23:0] cycle;
  logic [1:0]  boundary;
  logic [22:0] boundary_cycle;
  logic [2:0]  boundary_old;
  logic        mixed_last;
  logic        mix_now;
  step_kind_t  g_kind;
  logic [1:0]  g_index;
  logic [2:0]  g_old;
  step_kind_t  f_kind;
  logic [1:0]  f_index;
  logic [2:0]  f_old;
  logic [4:0]  h1_weight;

  assign mix_now = boundary_used[boundary] && cycle == {1'b0, boundary_cycle};
  assign operand_advance = g_kind == STEP_NEXT;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      boundary <= '0;
      boundary_cycle <= '0;
      boundary_old <= '0;
      mixed_last <= 1'b0;
      g_kind <= STEP_PLAIN;
      g_index <= '0;
      g_old <= '0;
      f_kind <= STEP_PLAIN;
      f_index <= '0;
      f_old <= '0;
      h1_weight <= '0;
    end else if (begin_chirp) begin
      // G(2), Cf(1) and the mixing part of H(1)
      cycle <= 24'd3;
      g_index <= 2'd0;
      g_old <= first_old;
      f_index <= 2'd0;
      f_old <= first_old;
      if (first_in_cycle_1) begin
        boundary <= 2'd1;
        boundary_cycle <= boundary_offset[1][25:3];
        boundary_old <= boundary_offset[1][2:0];
        mixed_last <= 1'b0;
        g_kind <= STEP_NEXT;
        f_kind <= STEP_MIX;
        h1_weight <= new_phase_weight(first_old);
      end else if (first_in_cycle_2) begin
        boundary <= 2'd0;
        boundary_cycle <= boundary_offset[0][25:3];
        boundary_old <= boundary_offset[0][2:0];
        mixed_last <= 1'b1;
        g_kind <= STEP_MIX;
        f_kind <= STEP_PLAIN;
        h1_weight <= '0;
      end else begin
        boundary <= 2'd0;
        boundary_cycle <= boundary_offset[0][25:3];
        boundary_old <= boundary_offset[0][2:0];
        mixed_last <= 1'b0;
        g_kind <= STEP_PLAIN;
        f_kind <= STEP_PLAIN;
        h1_weight <= '0;
      end
    end else begin
      cycle <= cycle + 24'd1;
      g_index <= boundary;
      f_kind <= g_kind;
      f_index <= g_index;
      f_old <= g_old;
      if (mixed_last) begin
        boundary <= boundary + 2'd1;
        boundary_cycle <= boundary_offset[boundary + 2'd1][25:3];
        boundary_old <= boundary_offset[boundary + 2'd1][2:0];
        mixed_last <= 1'b0;
        g_kind <= STEP_NEXT;
        g_old <= boundary_old;
      end else if (mix_now) begin
        mixed_last <= 1'b1;
        g_kind <= STEP_MIX;
        g_old <= boundary_old;
      end else begin
        g_kind <= STEP_PLAIN;
      end
    end
  end

  // G(n): A, A + b E in a mixing cycle, B - 8c E in the cycle after
  logic [5:0][39:0] g_terms;
  logic [39:0]      g_sum;
  logic [39:0]      g_carry;
  logic [4:0]       g_new_weight;

  assign g_new_weight = new_phase_weight(g_old);

  always_comb begin
    g_terms[0] = (g_kind == STEP_NEXT) ? operand_b : operand_a;
    for (int i = 0; i < 5; i++) begin
      g_terms[i+1] = scaled(operand_e, i, g_kind == STEP_MIX && g_new_weight[i]);
    end
    for (int i = 0; i < 3; i++) begin
      g_terms[i+1] = g_terms[i+1] | scaled(~operand_e, i + 3, g_kind == STEP_NEXT && g_old[i]);
    end
    // 8c owed by the complemented rows, in bits left free by the shifts
    g_terms[3][4:3] = g_terms[3][4:3] | ((g_kind == STEP_NEXT) ? g_old[1:0] : 2'b00);
    g_terms[4][5] = g_terms[4][5] | (g_kind == STEP_NEXT && g_old[2]);
  end

  lancelet_csa_tree #(.OPERANDS(6), .WIDTH(40)) u_csa_g (
    .operand (g_terms),
    .sum     (g_sum),
    .carry   (g_carry)
  );

  // Cf(n): 8 s_old, 8 s_old + (8 - c) E in a mixing cycle, 8 s_new after
  logic [4:0][39:0] f_terms;
  logic [39:0]      f_sum;
  logic [39:0]      f_carry;
  logic [3:0]       f_new_steps;
  logic [39:0]      f_base;

  assign f_new_steps = 4'd8 - {1'b0, f_old};
  assign f_base = (f_kind == STEP_NEXT) ? slope[f_index + 2'd1] : slope[f_index];

  always_comb begin
    f_terms[0] = f_base << 3;
    for (int i = 0; i < 4; i++) begin
      f_terms[i+1] = scaled(operand_e, i, f_kind == STEP_MIX && f_new_steps[i]);
    end
  end

  lancelet_csa_tree #(.OPERANDS(5), .WIDTH(40)) u_csa_f (
    .operand (f_terms),
    .sum     (f_sum),
    .carry   (f_carry)
  );

  // H(1) = H(0) + 64 s_1 + b E, from the H(0) pair
  logic [39:0]      h_sum_q;
  logic [39:0]      h_carry_q;
  logic [7:0][39:0] h1_terms;
  logic [39:0]      h1_sum;
  logic [39:0]      h1_carry;

  always_comb begin
    h1_terms[0] = h_sum_q;
    h1_terms[1] = h_carry_q;
    h1_terms[2] = slope[0] << 6;
    for (int i = 0; i < 5; i++) begin
      h1_terms[i+3] = scaled(operand_e, i, h1_weight[i]);
    end
  end

  lancelet_csa_tree #(.OPERANDS(8), .WIDTH(40)) u_csa_h1 (
    .operand (h1_terms),
    .sum     (h1_sum),
    .carry   (h1_carry)
  );

  // carry-save registers
  logic        loading;
  logic        loading_h1;
  logic [39:0] f_start_q;
  logic [39:0] p_start_sum_q;
  logic [39:0] p_start_carry_q;
  logic [39:0] g_sum_q;
  logic [39:0] g_carry_q;
  logic [39:0] f_sum_q;
  logic [39:0] f_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      loading_h1 <= 1'b0;
      f_start_q <= '0;
      p_start_sum_q <= '0;
      p_start_carry_q <= '0;
      h_sum_q <= '0;
      h_carry_q <= '0;
      g_sum_q <= '0;
      g_carry_q <= '0;
      f_sum_q <= '0;
      f_carry_q <= '0;
    end else begin
      loading <= begin_chirp;
      loading_h1 <= loading;
      f_start_q <= f0 + 40'(LANE) * slope[0];
      p_start_sum_q <= p_start_sum;
      p_start_carry_q <= p_start_carry;
      h_sum_q <= begin_chirp ? h_start_sum : h1_sum;
      h_carry_q <= begin_chirp ? h_start_carry : h1_carry;
      g_sum_q <= g_sum;
      g_carry_q <= g_carry;
      f_sum_q <= begin_chirp ? (slope[0] << 3) : f_sum;
      f_carry_q <= begin_chirp ? 40'd0 : f_carry;
    end
  end

  // resolved increments
  logic [39:0] g_step;
  logic [39:0] f_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_step <= '0;
      f_step <= '0;
    end else begin
      g_step <= g_sum_q + g_carry_q;
      f_step <= f_sum_q + f_carry_q;
    end
  end

  // accumulators
  // The reset is applied through the operand muxes (both operands zero) instead of
  // behind the adder, so the F and P loops keep one mux and one adder per cycle.
  logic        select_start;
  logic        select_h_start;
  logic [39:0] frequency;
  logic [39:0] lane_step;
  logic [39:0] f_operand_a;
  logic [39:0] f_operand_b;
  logic [39:0] p_operand_a;
  logic [39:0] p_operand_b;
  logic [39:0] h_operand_a;
  logic [39:0] h_operand_b;

  assign select_start = loading | rst;
  assign select_h_start = loading | loading_h1 | rst;
  assign f_operand_a = select_start ? (f_start_q & {40{~rst}}) : frequency;
  assign f_operand_b = select_start ? 40'd0 : f_step;
  assign p_operand_a = select_start ? (p_start_sum_q & {40{~rst}}) : phase;
  assign p_operand_b = select_start ? (p_start_carry_q & {40{~rst}}) : lane_step;
  assign h_operand_a = select_h_start ? (h_sum_q & {40{~rst}}) : (frequency << 3);
  assign h_operand_b = select_h_start ? (h_carry_q & {40{~rst}}) : g_step;

  always_ff @(posedge clk) begin
    frequency <= f_operand_a + f_operand_b;
    phase <= p_operand_a + p_operand_b;
    lane_step <= h_operand_a + h_operand_b;
  end

  // samples left for this lane
  logic [26:0] lane_samples;
  logic [23:0] remaining;

  assign lane_samples = ({1'b0, length} + 27'd7 - 27'(LANE)) >> 3;

  logic unused_samples;
  assign unused_samples = ^lane_samples[26:24];

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      sample_valid <= 1'b0;
    end else if (begin_chirp) begin
      remaining <= lane_samples[23:0];
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= remaining != 24'd0;
      if (remaining != 24'd0) begin
        remaining <= remaining - 24'd1;
      end
    end
  end

endmodule
