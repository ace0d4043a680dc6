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
  logic signed [23:0] total;
  logic signed [11:0] rounded;
  logic               negative_r;

  assign total = (24'(signed'(value_d)) <<< 7) + 24'(signed'(slope_d) * signed'({1'b0, fraction_d})) + 24'sd2048;

  logic unused_low;
  assign unused_low = ^total[11:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded <= '0;
      negative_r <= 1'b0;
    end else begin
      rounded <= total[23:12];
      negative_r <= negative_d;
    end
  end

  // sign
  logic signed [12:0] signed_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      signed_code <= '0;
    end else begin
      signed_code <= negative_r ? -13'(rounded) : 13'(rounded);
    end
  end

  // clip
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

endmodule
