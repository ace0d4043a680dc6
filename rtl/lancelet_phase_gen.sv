// Phase recursion of one lane. Lane LANE holds sample L n + LANE in cycle n (L = LANES), so in
// a segment of slope s the frequency F steps by L s and the phase P by H = L F + (L(L-1)/2) s,
// with H fed forward as L F(n-1) + G(n). Around a boundary every increment is a plain term of
// the old or new slope plus a small multiple of E = s_new - s_old, built as one short carry-save
// tree from registered operands and resolved a cycle later. F(0), P(0), H(0), H(1) and the
// first frequency step are loaded as start values, which leaves the F and P loops one operand
// mux in front of one 40-bit adder.
module lancelet_phase_gen #(
  parameter int LANES = 4,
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

  // lane constants
  localparam int STEP_SUM = LANES * (LANES - 1) / 2;
  localparam int SQUARE = LANES * LANES;
  localparam int CYCLE_WEIGHT = SQUARE + STEP_SUM;
  localparam int START_WEIGHT = LANES * LANE + STEP_SUM;
  localparam int PHASE_LANE = LANE * (LANE - 1) / 2;
  localparam int OLD_BITS = $clog2(LANES);
  localparam int CYCLE_BITS = $clog2((1 << 26) / LANES);

  // Profiles keep every segment at least 16 samples long, which bounds how early a lane can mix.
  // Above eight lanes two boundaries can mix in adjacent cycles, and the first boundary can mix
  // in cycle 0, so those cases get their own terms only where the lane count allows them.
  localparam int FIRST_CYCLE_MIN = (16 - LANE) / LANES;
  localparam int SECOND_CYCLE_MIN = (32 - LANE) / LANES;
  localparam bit ADJACENT = 2 * LANES > 16;
  localparam bit FIRST_IN_0 = FIRST_CYCLE_MIN == 0;
  localparam bit FIRST_IN_1 = FIRST_CYCLE_MIN <= 1;
  localparam bit FIRST_IN_2 = FIRST_CYCLE_MIN <= 2;
  localparam bit SECOND_IN_2 = SECOND_CYCLE_MIN <= 2;

  // weights of a mixing boundary with c old steps
  localparam int WEIGHT_MIX = 0;
  localparam int WEIGHT_AFTER = 1;
  localparam int WEIGHT_NEW = 2;
  localparam int WEIGHT_FIRST = 3;

  function automatic int weight(int kind, int old_steps);
    int new_steps;
    new_steps = LANES - old_steps;
    case (kind)
      WEIGHT_MIX:   return new_steps * (new_steps - 1) / 2;
      WEIGHT_AFTER: return LANES * old_steps;
      WEIGHT_NEW:   return new_steps;
      default:      return SQUARE + STEP_SUM - LANES * old_steps - new_steps * (new_steps - 1) / 2;
    endcase
  endfunction

  function automatic logic [7:0] weight_bits(int kind, logic [OLD_BITS-1:0] old_steps);
    return 8'(weight(kind, int'(old_steps)));
  endfunction

  // bits that a weight can set over every c, and the rows that carry them
  function automatic int weight_mask(int kind);
    int mask;
    mask = 0;
    for (int c = 0; c < LANES; c++) begin
      mask = mask | weight(kind, c);
    end
    return mask;
  endfunction

  function automatic int ones(int value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += (value >> i) & 1;
    end
    return count;
  endfunction

  function automatic int set_bit(int value, int index);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      if (((value >> i) & 1) != 0) begin
        if (count == index) return i;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [39:0] scaled(logic [39:0] value, int shift, logic enable);
    return enable ? (value << shift) : 40'd0;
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
    for (int i = 0; i < 10; i++) begin
      if (naf_digit(value, i) == sign) count++;
    end
    return count;
  endfunction

  function automatic logic [39:0] times_cycle_weight(logic [39:0] value);
    logic [39:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (naf_digit(CYCLE_WEIGHT, i) == 1) begin
        product = product + (value << i);
      end else if (naf_digit(CYCLE_WEIGHT, i) == -1) begin
        product = product - (value << i);
      end
    end
    return product;
  endfunction

  localparam int MIX_MASK = weight_mask(WEIGHT_MIX);
  localparam int AFTER_MASK = weight_mask(WEIGHT_AFTER);
  localparam int NEW_MASK = weight_mask(WEIGHT_NEW);
  localparam int MIX_ROWS = ones(MIX_MASK);
  localparam int AFTER_ROWS = ones(AFTER_MASK);
  localparam int NEW_ROWS = ones(NEW_MASK);
  localparam int LANES_ROWS = ones(LANES);
  localparam int SQUARE_ROWS = ones(SQUARE);
  localparam int START_ROWS = ones(START_WEIGHT);
  localparam int FIRST_MASK = (FIRST_IN_0 ? weight_mask(WEIGHT_FIRST) : 0) | (FIRST_IN_1 ? MIX_MASK : 0);
  localparam int FIRST_ROWS = ones(FIRST_MASK);

  // boundary decode, entry 3 never used
  logic [3:0][25:0]           boundary_offset;
  logic [3:0][CYCLE_BITS-1:0] boundary_cycles;
  logic [3:0][OLD_BITS-1:0]   boundary_olds;
  logic [3:0]                 boundary_used;

  always_comb begin
    boundary_offset[3] = '0;
    boundary_cycles[3] = '0;
    boundary_olds[3] = '0;
    boundary_used[3] = 1'b0;
    for (int b = 0; b < 3; b++) begin
      boundary_offset[b] = bound[b] - 26'(LANE);
      boundary_cycles[b] = CYCLE_BITS'(boundary_offset[b] / 26'(LANES));
      boundary_olds[b] = OLD_BITS'(boundary_offset[b] % 26'(LANES));
      boundary_used[b] = seg_count > 3'(b + 1);
    end
  end

  // boundaries that mix before the schedule counter starts at cycle 3
  logic                first_in_0;
  logic                first_in_1;
  logic                first_in_2;
  logic                second_in_2;
  logic [OLD_BITS-1:0] first_old;
  logic [OLD_BITS-1:0] second_old;

  assign first_old = boundary_olds[0];
  assign second_old = boundary_olds[1];
  assign first_in_0 = FIRST_IN_0 && boundary_used[0] && boundary_cycles[0] == CYCLE_BITS'(0);
  assign first_in_1 = FIRST_IN_1 && boundary_used[0] && boundary_cycles[0] == CYCLE_BITS'(1);
  assign first_in_2 = FIRST_IN_2 && boundary_used[0] && boundary_cycles[0] == CYCLE_BITS'(2);
  assign second_in_2 = SECOND_IN_2 && boundary_used[1] && boundary_cycles[1] == CYCLE_BITS'(2);

  // start values of P, H and the first frequency step in carry-save form
  // P(0) uses signed digits of k and k(k-1)/2 to stay within six rows. Every negative
  // digit owes a one: the first goes into the free carry LSB, the rest into one row.
  function automatic logic [19:0] naf_digits(int value);
    logic [19:0] digits;
    digits = '0;
    for (int i = 0; i < 10; i++) begin
      if (naf_digit(value, i) == 1) begin
        digits[2*i +: 2] = 2'b01;
      end else if (naf_digit(value, i) == -1) begin
        digits[2*i +: 2] = 2'b11;
      end
    end
    return digits;
  endfunction

  localparam logic [19:0] LANE_DIGITS = naf_digits(LANE);
  localparam logic [19:0] PHASE_LANE_DIGITS = naf_digits(PHASE_LANE);

  localparam int P_NEGATIVE = naf_count(LANE, -1) + naf_count(PHASE_LANE, -1);
  localparam int P_ROWS = 1 + naf_count(LANE, 1) + naf_count(LANE, -1) + naf_count(PHASE_LANE, 1)
                          + naf_count(PHASE_LANE, -1) + ((P_NEGATIVE > 1) ? 1 : 0);
  localparam int H_ROWS = LANES_ROWS + START_ROWS + (FIRST_IN_0 ? MIX_ROWS : 0);
  localparam int C_ROWS = LANES_ROWS + (FIRST_IN_0 ? NEW_ROWS : 0);

  logic [P_ROWS-1:0][39:0] p_start_terms;
  logic [H_ROWS-1:0][39:0] h_start_terms;
  logic [C_ROWS-1:0][39:0] c_start_terms;
  logic [39:0]             first_difference;
  logic [7:0]              first_mix_weight;
  logic [7:0]              first_new_steps;
  logic [39:0]             p_start_sum;
  logic [39:0]             p_start_carry;
  logic [39:0]             h_start_sum;
  logic [39:0]             h_start_carry;
  logic [39:0]             c_start_sum;
  logic [39:0]             c_start_carry;

  assign first_mix_weight = weight_bits(WEIGHT_MIX, first_old);
  assign first_new_steps = weight_bits(WEIGHT_NEW, first_old);

  always_comb begin
    int row;
    row = 1;
    p_start_terms[0] = p0;
    for (int i = 0; i < 10; i++) begin
      if (LANE_DIGITS[2*i +: 2] == 2'b01) begin
        p_start_terms[row] = f0 << i;
        row++;
      end else if (LANE_DIGITS[2*i +: 2] == 2'b11) begin
        p_start_terms[row] = ~(f0 << i);
        row++;
      end
    end
    for (int i = 0; i < 10; i++) begin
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

  // H(0) = L f0 + (L k + L(L-1)/2) s_1, plus b E_1 when lane k mixes in cycle 0
  always_comb begin
    first_difference = slope[1] - slope[0];
    for (int i = 0; i < LANES_ROWS; i++) begin
      h_start_terms[i] = f0 << set_bit(LANES, i);
      c_start_terms[i] = slope[0] << set_bit(LANES, i);
    end
    for (int i = 0; i < START_ROWS; i++) begin
      h_start_terms[LANES_ROWS+i] = slope[0] << set_bit(START_WEIGHT, i);
    end
    if (FIRST_IN_0) begin
      for (int i = 0; i < MIX_ROWS; i++) begin
        h_start_terms[LANES_ROWS+START_ROWS+i] =
          scaled(first_difference, set_bit(MIX_MASK, i), first_in_0 && first_mix_weight[set_bit(MIX_MASK, i)]);
      end
      for (int i = 0; i < NEW_ROWS; i++) begin
        c_start_terms[LANES_ROWS+i] =
          scaled(first_difference, set_bit(NEW_MASK, i), first_in_0 && first_new_steps[set_bit(NEW_MASK, i)]);
      end
    end
  end

  logic [39:0] p_tree_carry;

  lancelet_csa_tree #(.OPERANDS(P_ROWS), .WIDTH(40)) u_csa_p_start (
    .operand (p_start_terms),
    .sum     (p_start_sum),
    .carry   (p_tree_carry)
  );

  assign p_start_carry = {p_tree_carry[39:1], p_tree_carry[0] | (P_NEGATIVE > 0)};

  lancelet_csa_tree #(.OPERANDS(H_ROWS), .WIDTH(40)) u_csa_h_start (
    .operand (h_start_terms),
    .sum     (h_start_sum),
    .carry   (h_start_carry)
  );

  lancelet_csa_tree #(.OPERANDS(C_ROWS), .WIDTH(40)) u_csa_c_start (
    .operand (c_start_terms),
    .sum     (c_start_sum),
    .carry   (c_start_carry)
  );

  // Boundary operands A = W s_old, B = W s_new and E = s_new - s_old, with W the plain cycle
  // weight of G. They move on to the next boundary at the edge after the second mixed G is
  // scheduled, which is also the last cycle in which the mixed Cf tree reads E.
  logic [1:0]  operand_index;
  logic        operand_advance;
  logic [1:0]  old_index;
  logic [1:0]  new_index;
  logic [39:0] slope_old;
  logic [39:0] slope_new;
  logic [39:0] operand_a;
  logic [39:0] operand_b;
  logic [39:0] operand_e;
  logic [39:0] operand_e_next;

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
      operand_a <= begin_chirp ? times_cycle_weight(slope[0]) : operand_b;
      operand_b <= times_cycle_weight(slope_new);
      operand_e <= slope_new - slope_old;
    end
  end

  // E of the boundary after, for a mix in the cycle right after another
  if (ADJACENT) begin : g_next_difference
    always_ff @(posedge clk) begin
      if (rst) begin
        operand_e_next <= '0;
      end else if (begin_chirp || operand_advance) begin
        operand_e_next <= slope[new_index + 2'd1] - slope_new;
      end
    end
  end else begin : g_no_next_difference
    assign operand_e_next = '0;
  end

  // increment schedule
  typedef enum logic [1:0] {
    STEP_PLAIN    = 2'd0,
    STEP_MIX      = 2'd1,
    STEP_NEXT     = 2'd2,
    STEP_NEXT_MIX = 2'd3
  } step_kind_t;

  logic [CYCLE_BITS-1:0] cycle;
  logic [1:0]            boundary;
  logic [CYCLE_BITS-1:0] boundary_cycle;
  logic [OLD_BITS-1:0]   boundary_old;
  logic                  mixed_last;
  logic                  mix_now;
  logic                  mix_adjacent;
  step_kind_t            g_kind;
  logic [1:0]            g_index;
  logic [OLD_BITS-1:0]   g_old;
  logic [OLD_BITS-1:0]   g_after;
  step_kind_t            f_kind;
  logic [1:0]            f_index;
  logic [OLD_BITS-1:0]   f_old;

  assign mix_now = boundary_used[boundary] && cycle == boundary_cycle;
  assign mix_adjacent = ADJACENT && boundary_used[boundary + 2'd1] && cycle == boundary_cycles[boundary + 2'd1];
  assign operand_advance = g_kind == STEP_NEXT || g_kind == STEP_NEXT_MIX;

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
    end else if (begin_chirp) begin
      // G(2), Cf(1) and the mixing part of H(1)
      cycle <= CYCLE_BITS'(3);
      g_index <= 2'd0;
      f_index <= 2'd0;
      f_old <= first_old;
      if (first_in_0 || first_in_1) begin
        // G(2) runs on the new slope. After a mix in cycle 0 it owes nothing to E_1.
        boundary <= 2'd1;
        boundary_cycle <= boundary_cycles[1];
        boundary_old <= boundary_olds[1];
        mixed_last <= second_in_2;
        g_kind <= second_in_2 ? STEP_NEXT_MIX : STEP_NEXT;
        g_old <= second_in_2 ? second_old : first_old;
        f_kind <= first_in_0 ? STEP_NEXT : STEP_MIX;
      end else if (first_in_2) begin
        boundary <= 2'd0;
        boundary_cycle <= boundary_cycles[0];
        boundary_old <= boundary_olds[0];
        mixed_last <= 1'b1;
        g_kind <= STEP_MIX;
        g_old <= first_old;
        f_kind <= STEP_PLAIN;
      end else begin
        boundary <= 2'd0;
        boundary_cycle <= boundary_cycles[0];
        boundary_old <= boundary_olds[0];
        mixed_last <= 1'b0;
        g_kind <= STEP_PLAIN;
        g_old <= first_old;
        f_kind <= STEP_PLAIN;
      end
    end else begin
      cycle <= cycle + CYCLE_BITS'(1);
      g_index <= boundary;
      f_kind <= g_kind;
      f_index <= g_index;
      f_old <= g_old;
      if (mixed_last) begin
        boundary <= boundary + 2'd1;
        boundary_cycle <= boundary_cycles[boundary + 2'd1];
        boundary_old <= boundary_olds[boundary + 2'd1];
        mixed_last <= mix_adjacent;
        g_kind <= mix_adjacent ? STEP_NEXT_MIX : STEP_NEXT;
        g_old <= mix_adjacent ? boundary_olds[boundary + 2'd1] : g_old;
      end else if (mix_now) begin
        mixed_last <= 1'b1;
        g_kind <= STEP_MIX;
        g_old <= boundary_old;
      end else begin
        g_kind <= STEP_PLAIN;
      end
    end
  end

  // Old steps of the boundary that the G after a mix corrects for. Only a mix in the cycle
  // right after another needs it apart from g_old.
  if (ADJACENT) begin : g_after_register
    always_ff @(posedge clk) begin
      if (rst) begin
        g_after <= '0;
      end else if (begin_chirp) begin
        g_after <= first_in_0 ? '0 : first_old;
      end else if (mixed_last) begin
        g_after <= g_old;
      end
    end
  end else begin : g_after_alias
    assign g_after = g_old;
  end

  // G(n): A, A + b E in a mixing cycle, B - L c E in the cycle after, both in adjacent mixes
  // The after rows add L c times the complement of E, and the L c that they owe goes into a
  // row that is otherwise empty in that cycle.
  localparam int AFTER_START = ADJACENT ? 1 + MIX_ROWS : 1;
  localparam int SHARED_ROWS = (MIX_ROWS > AFTER_ROWS) ? MIX_ROWS : AFTER_ROWS;
  localparam int CORRECTION_ROW = ADJACENT ? 1 + MIX_ROWS + AFTER_ROWS
                                  : ((MIX_ROWS > AFTER_ROWS) ? MIX_ROWS : 1 + AFTER_ROWS);
  localparam int G_ROWS = ADJACENT ? 2 + MIX_ROWS + AFTER_ROWS : 1 + SHARED_ROWS + ((MIX_ROWS > AFTER_ROWS) ? 0 : 1);

  logic [G_ROWS-1:0][39:0] g_terms;
  logic [39:0]             g_sum;
  logic [39:0]             g_carry;
  logic [7:0]              g_mix_weight;
  logic [7:0]              g_after_weight;
  logic                    g_mixing;
  logic                    g_after_mix;
  logic [39:0]             g_difference;

  assign g_mix_weight = weight_bits(WEIGHT_MIX, g_old);
  assign g_after_weight = weight_bits(WEIGHT_AFTER, g_after);
  assign g_mixing = g_kind == STEP_MIX || g_kind == STEP_NEXT_MIX;
  assign g_after_mix = g_kind == STEP_NEXT || g_kind == STEP_NEXT_MIX;
  assign g_difference = (g_kind == STEP_NEXT_MIX) ? operand_e_next : operand_e;

  always_comb begin
    g_terms = '0;
    g_terms[0] = g_after_mix ? operand_b : operand_a;
    for (int i = 0; i < MIX_ROWS; i++) begin
      g_terms[1+i] = scaled(g_difference, set_bit(MIX_MASK, i), g_mixing && g_mix_weight[set_bit(MIX_MASK, i)]);
    end
    for (int i = 0; i < AFTER_ROWS; i++) begin
      g_terms[AFTER_START+i] = g_terms[AFTER_START+i]
                               | scaled(~operand_e, set_bit(AFTER_MASK, i),
                                        g_after_mix && g_after_weight[set_bit(AFTER_MASK, i)]);
    end
    g_terms[CORRECTION_ROW] = g_terms[CORRECTION_ROW] | (g_after_mix ? 40'(g_after_weight) : 40'd0);
  end

  lancelet_csa_tree #(.OPERANDS(G_ROWS), .WIDTH(40)) u_csa_g (
    .operand (g_terms),
    .sum     (g_sum),
    .carry   (g_carry)
  );

  // Cf(n): L s_old, L s_old + (L - c) E in a mixing cycle, L s_new after
  localparam int F_ROWS = LANES_ROWS + NEW_ROWS;

  logic [F_ROWS-1:0][39:0] f_terms;
  logic [39:0]             f_sum;
  logic [39:0]             f_carry;
  logic [7:0]              f_new_steps;
  logic [39:0]             f_base;
  logic                    f_mixing;

  assign f_new_steps = weight_bits(WEIGHT_NEW, f_old);
  assign f_mixing = f_kind == STEP_MIX || f_kind == STEP_NEXT_MIX;
  assign f_base = (f_kind == STEP_NEXT || f_kind == STEP_NEXT_MIX) ? slope[f_index + 2'd1] : slope[f_index];

  always_comb begin
    for (int i = 0; i < LANES_ROWS; i++) begin
      f_terms[i] = f_base << set_bit(LANES, i);
    end
    for (int i = 0; i < NEW_ROWS; i++) begin
      f_terms[LANES_ROWS+i] = scaled(operand_e, set_bit(NEW_MASK, i), f_mixing && f_new_steps[set_bit(NEW_MASK, i)]);
    end
  end

  lancelet_csa_tree #(.OPERANDS(F_ROWS), .WIDTH(40)) u_csa_f (
    .operand (f_terms),
    .sum     (f_sum),
    .carry   (f_carry)
  );

  // H(1) = H(0) + L^2 s_1 + w E_1, from the H(0) pair
  localparam int H1_ROWS = 2 + SQUARE_ROWS + FIRST_ROWS;

  logic [39:0]              h_sum_q;
  logic [39:0]              h_carry_q;
  logic [H1_ROWS-1:0][39:0] h1_terms;
  logic [39:0]              h1_sum;
  logic [39:0]              h1_carry;
  logic [7:0]               h1_weight;

  if (FIRST_ROWS > 0) begin : g_first_weight
    always_ff @(posedge clk) begin
      if (rst) begin
        h1_weight <= '0;
      end else if (begin_chirp) begin
        if (first_in_0) begin
          h1_weight <= weight_bits(WEIGHT_FIRST, first_old);
        end else if (first_in_1) begin
          h1_weight <= first_mix_weight;
        end else begin
          h1_weight <= '0;
        end
      end
    end
  end else begin : g_no_first_weight
    assign h1_weight = '0;
  end

  always_comb begin
    h1_terms[0] = h_sum_q;
    h1_terms[1] = h_carry_q;
    for (int i = 0; i < SQUARE_ROWS; i++) begin
      h1_terms[2+i] = slope[0] << set_bit(SQUARE, i);
    end
    for (int i = 0; i < FIRST_ROWS; i++) begin
      h1_terms[2+SQUARE_ROWS+i] = scaled(operand_e, set_bit(FIRST_MASK, i), h1_weight[set_bit(FIRST_MASK, i)]);
    end
  end

  lancelet_csa_tree #(.OPERANDS(H1_ROWS), .WIDTH(40)) u_csa_h1 (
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
      f_sum_q <= begin_chirp ? c_start_sum : f_sum;
      f_carry_q <= begin_chirp ? c_start_carry : f_carry;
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
  assign h_operand_a = select_h_start ? (h_sum_q & {40{~rst}}) : frequency * 40'(LANES);
  assign h_operand_b = select_h_start ? (h_carry_q & {40{~rst}}) : g_step;

  always_ff @(posedge clk) begin
    frequency <= f_operand_a + f_operand_b;
    phase <= p_operand_a + p_operand_b;
    lane_step <= h_operand_a + h_operand_b;
  end

  // samples left for this lane
  localparam int SAMPLE_BITS = CYCLE_BITS;

  logic [26:0]            lane_samples;
  logic [SAMPLE_BITS-1:0] remaining;

  assign lane_samples = ({1'b0, length} + 27'(LANES - 1 - LANE)) / 27'(LANES);

  logic unused_samples;
  assign unused_samples = ^lane_samples[26:SAMPLE_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      sample_valid <= 1'b0;
    end else if (begin_chirp) begin
      remaining <= lane_samples[SAMPLE_BITS-1:0];
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= remaining != '0;
      if (remaining != '0) begin
        remaining <= remaining - SAMPLE_BITS'(1);
      end
    end
  end

endmodule
