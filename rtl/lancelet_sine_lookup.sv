// Quarter-wave sine of one arm. The phase word is offset and folded into a table
// address, and the entry is interpolated in one stage and given the quadrant sign two
// stages later.
module lancelet_sine_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic [17:0] phase_word,
  input  logic [17:0] phase_offset,
  output logic [7:0]  address,
  input  logic [31:0] table_word,
  output logic [15:0] sine
);

  // offset and fold
  logic [17:0] shifted;
  logic [15:0] folded;

  assign shifted = phase_word + phase_offset;
  assign folded = shifted[16] ? ~shifted[15:0] : shifted[15:0];
  assign address = folded[15:8];

  // address stage
  logic [7:0] fraction_a;
  logic       negative_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      fraction_a <= '0;
      negative_a <= 1'b0;
    end else begin
      fraction_a <= folded[7:0];
      negative_a <= shifted[17];
    end
  end

  // table data
  logic [15:0] value_d;
  logic [15:0] slope_d;
  logic [7:0]  fraction_d;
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

  // V + ((S f) >> 8), exact from the 24-bit sum because V * 256 has no low bits
  logic signed [23:0] total;
  logic [15:0]        interpolated;
  logic               negative_p;

  assign total = (24'(signed'(value_d)) <<< 8) + 24'(signed'(slope_d) * signed'({1'b0, fraction_d}));

  logic unused_low;
  assign unused_low = ^total[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      interpolated <= '0;
      negative_p <= 1'b0;
    end else begin
      interpolated <= total[23:8];
      negative_p <= negative_d;
    end
  end

  // magnitude
  logic [15:0] magnitude;
  logic        negative_m;

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude <= '0;
      negative_m <= 1'b0;
    end else begin
      magnitude <= interpolated;
      negative_m <= negative_p;
    end
  end

  // quadrant sign
  always_ff @(posedge clk) begin
    if (rst) begin
      sine <= '0;
    end else begin
      sine <= negative_m ? -magnitude : magnitude;
    end
  end

endmodule
