// Amplitude scaling of one arm, w = sat16(((y K) >> 15) + O). The products of y with
// the low and high bytes of K are resolved in the first stage, the second adds them
// with O * 2^15 (exact, since the shift is a floor) and keeps bits 32 to 15, and the
// last stage saturates.
module lancelet_arm_scale (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] sine,
  input  logic [15:0] scale,
  input  logic [15:0] offset,
  output logic [15:0] field
);

  // y times each byte of K
  logic signed [23:0] low_product;
  logic signed [23:0] high_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_product <= '0;
      high_product <= '0;
    end else begin
      low_product <= 24'(signed'(sine) * signed'({1'b0, scale[7:0]}));
      high_product <= 24'(signed'(sine) * signed'({1'b0, scale[15:8]}));
    end
  end

  // y K + O * 2^15, bits 32 to 15
  logic signed [32:0] total;
  logic signed [17:0] shifted;

  assign total = 33'(low_product) + (33'(high_product) <<< 8) + (33'(signed'(offset)) <<< 15);

  logic unused_low;
  assign unused_low = ^total[14:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted <= '0;
    end else begin
      shifted <= total[32:15];
    end
  end

  // saturate
  always_ff @(posedge clk) begin
    if (rst) begin
      field <= '0;
    end else if (shifted > 18'sd32767) begin
      field <= 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      field <= 16'h8000;
    end else begin
      field <= shifted[15:0];
    end
  end

endmodule
