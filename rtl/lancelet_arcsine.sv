// Arcsine predistortion of one arm. The field magnitude addresses the table, the entry
// is interpolated and rounded to a DAC code, and the sign and the clip come last.
module lancelet_arcsine (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] field,
  output logic [7:0]  address,
  input  logic [31:0] table_word,
  input  logic        sample_valid,
  output logic [9:0]  code
);

  // magnitude, limited to 32767
  logic [15:0] magnitude;

  always_comb begin
    if (!field[15]) begin
      magnitude = field;
    end else if (field == 16'h8000) begin
      magnitude = 16'h7fff;
    end else begin
      magnitude = -field;
    end
  end

  assign address = magnitude[14:7];

  logic unused_magnitude;
  assign unused_magnitude = magnitude[15];

  // address stage
  logic [6:0] fraction_a;
  logic       negative_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      fraction_a <= '0;
      negative_a <= 1'b0;
    end else begin
      fraction_a <= magnitude[6:0];
      negative_a <= field[15];
    end
  end

  // table data
  logic [15:0] value_d;
  logic [15:0] slope_d;
  logic [6:0]  fraction_d;
  logic        negative_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_d <= '0;
      slope_d <= '0;
      fraction_d <= '0;
      negative_d <= 1'b0;
    end else begin
      value_d <= table_word[15:0];
      slope_d <= table_word[31:16];
      fraction_d <= fraction_a;
      negative_d <= negative_a;
    end
  end

  // (V * 128 + S * u + 2048) >> 12 equals (r + 16) >> 5
  logic [8:0][23:0] terms;
  logic [23:0]      terms_sum;
  logic [23:0]      terms_carry;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      terms[i] = fraction_d[i] ? (24'({{8{slope_d[15]}}, slope_d}) << i) : 24'd0;
    end
    terms[7] = {value_d[15], value_d, 7'd0};
    terms[8] = 24'd2048;
  end

  lancelet_csa_tree #(.OPERANDS(9), .WIDTH(24)) u_csa (
    .operand (terms),
    .sum     (terms_sum),
    .carry   (terms_carry)
  );

  logic [23:0] sum_p;
  logic [23:0] carry_p;
  logic        negative_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_p <= '0;
      carry_p <= '0;
      negative_p <= 1'b0;
    end else begin
      sum_p <= terms_sum;
      carry_p <= terms_carry;
      negative_p <= negative_d;
    end
  end

  // rounded code
  logic [23:0] total;
  logic [11:0] rounded;
  logic        negative_r;

  assign total = sum_p + carry_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded <= '0;
      negative_r <= 1'b0;
    end else begin
      rounded <= total[23:12];
      negative_r <= negative_p;
    end
  end

  // sign and clip
  logic signed [12:0] signed_code;

  assign signed_code = negative_r ? -signed'({rounded[11], rounded}) : signed'({rounded[11], rounded});

  always_ff @(posedge clk) begin
    if (rst || !sample_valid) begin
      code <= '0;
    end else if (signed_code > 13'sd511) begin
      code <= 10'sd511;
    end else if (signed_code < -13'sd511) begin
      code <= -10'sd511;
    end else begin
      code <= signed_code[9:0];
    end
  end

  logic unused_low;
  assign unused_low = ^total[11:0];

endmodule
