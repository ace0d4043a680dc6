// Amplitude scaling of one arm, w = sat16(((y K) >> 15) + O). The low and high bytes
// of K each give a short carry-save tree, the offset joins as O * 2^15 (exact, since
// the shift is a floor), and the last stage resolves, shifts and saturates.
module lancelet_arm_scale (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] sine,
  input  logic [15:0] scale,
  input  logic [15:0] offset,
  output logic [15:0] field
);

  // y times each byte of K, kept at the full width so that the rows stay modular
  logic [33:0]      sine_wide;
  logic [7:0][33:0] low_terms;
  logic [7:0][33:0] high_terms;
  logic [33:0]      low_sum;
  logic [33:0]      low_carry;
  logic [33:0]      high_sum;
  logic [33:0]      high_carry;

  assign sine_wide = 34'({{18{sine[15]}}, sine});

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_terms[i] = scale[i] ? (sine_wide << i) : 34'd0;
      high_terms[i] = scale[8+i] ? (sine_wide << (8 + i)) : 34'd0;
    end
  end

  lancelet_csa_tree #(.OPERANDS(8), .WIDTH(34)) u_csa_low (
    .operand (low_terms),
    .sum     (low_sum),
    .carry   (low_carry)
  );

  lancelet_csa_tree #(.OPERANDS(8), .WIDTH(34)) u_csa_high (
    .operand (high_terms),
    .sum     (high_sum),
    .carry   (high_carry)
  );

  logic [33:0] low_sum_p;
  logic [33:0] low_carry_p;
  logic [33:0] high_sum_p;
  logic [33:0] high_carry_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_sum_p <= '0;
      low_carry_p <= '0;
      high_sum_p <= '0;
      high_carry_p <= '0;
    end else begin
      low_sum_p <= low_sum;
      low_carry_p <= low_carry;
      high_sum_p <= high_sum;
      high_carry_p <= high_carry;
    end
  end

  // y K + O * 2^15
  logic [4:0][33:0] total_terms;
  logic [33:0]      total_sum;
  logic [33:0]      total_carry;

  assign total_terms[0] = low_sum_p;
  assign total_terms[1] = low_carry_p;
  assign total_terms[2] = high_sum_p;
  assign total_terms[3] = high_carry_p;
  assign total_terms[4] = 34'({{18{offset[15]}}, offset}) << 15;

  lancelet_csa_tree #(.OPERANDS(5), .WIDTH(34)) u_csa_total (
    .operand (total_terms),
    .sum     (total_sum),
    .carry   (total_carry)
  );

  logic [33:0] total_sum_p;
  logic [33:0] total_carry_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_sum_p <= '0;
      total_carry_p <= '0;
    end else begin
      total_sum_p <= total_sum;
      total_carry_p <= total_carry;
    end
  end

  // resolve, shift and saturate
  logic [33:0]        total;
  logic signed [18:0] shifted;

  assign total = total_sum_p + total_carry_p;
  assign shifted = signed'(total[33:15]);

  logic unused_low;
  assign unused_low = ^total[14:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      field <= '0;
    end else if (shifted > 19'sd32767) begin
      field <= 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      field <= 16'h8000;
    end else begin
      field <= shifted[15:0];
    end
  end

endmodule
