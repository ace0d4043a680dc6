// Gates that the third ECO adds to one arm of a lane, between the release's register outputs (QN, so
// inverted) and the D pins of the new registers and of the field register
module lancelet_eco3_arm (
  input  logic        sine_rst_n,
  input  logic        scale_rst_n,
  input  logic        value_sign_n,
  input  logic        slope_sign_n,
  input  logic [7:0]  fraction_n,
  input  logic        value_negative_p_n,
  input  logic        product_negative_p_n,
  input  logic        interpolated_sign_n,
  input  logic [16:0] magnitude_n,
  input  logic        negative_m_n,
  input  logic [16:15] sine_n,
  input  logic [1:0]  wrap_p_n,
  input  logic [1:0]  wrap_s_n,
  input  logic [17:0] shifted_n,
  input  logic [15:0] scale_n,
  input  logic [15:0] release_field_d,
  input  logic [15:0] field_rst_n,
  output logic        value_negative_p_d,
  output logic        product_negative_p_d,
  output logic        magnitude_top_d,
  output logic        sine_top_d,
  output logic [1:0]  wrap_p_d,
  output logic [1:0]  wrap_s_d,
  output logic [15:0] field_d
);

  // interpolation signs and bit 16
  logic value_negative_p;
  logic product_negative_p;
  logic interpolated_sign;

  assign value_negative_p = !value_negative_p_n;
  assign product_negative_p = !product_negative_p_n;
  assign interpolated_sign = !interpolated_sign_n;

  assign value_negative_p_d = sine_rst_n && !value_sign_n;
  assign product_negative_p_d = sine_rst_n && !slope_sign_n && fraction_n != 8'hff;
  assign magnitude_top_d = sine_rst_n && ((value_negative_p && product_negative_p)
                                 || ((value_negative_p || product_negative_p) && interpolated_sign));

  // quadrant sign of bit 16
  logic [16:0] magnitude;

  assign magnitude = ~magnitude_n;
  assign sine_top_d = sine_rst_n && (magnitude[16] ^ (!negative_m_n && magnitude[15:0] != '0));

  // c of the sine, two stages
  logic [16:15] sine;
  logic [1:0]   wrap_p;
  logic [1:0]   wrap_s;

  assign sine = ~sine_n;
  assign wrap_p = ~wrap_p_n;
  assign wrap_s = ~wrap_s_n;
  assign wrap_p_d = scale_rst_n ? {sine[16] && !sine[15], !sine[16] && sine[15]} : 2'b00;
  assign wrap_s_d = scale_rst_n ? wrap_p : 2'b00;

  // field with 2 c K
  // Where c is 0 the release's saturation stands, so the field register's D takes it through one
  // select, and the sum with 2 c K and its saturation run beside it. The release's saturation already
  // holds the reset, so the reset only has to clear the new side, in the select itself. Each bit takes
  // the reset on a port of its own, so that it enters the select directly and not behind a fan-out gate.
  logic signed [17:0] shifted;
  logic [15:0]        scale;
  logic signed [18:0] corrected;
  logic [15:0]        corrected_field;
  logic               select;

  assign shifted = ~shifted_n;
  assign scale = ~scale_n;
  assign corrected = 19'(shifted) + (wrap_s[1] ? -19'({scale, 1'b0}) : 19'({scale, 1'b0}));

  always_comb begin
    if (corrected > 19'sd32767) begin
      corrected_field = 16'h7fff;
    end else if (corrected < -19'sd32768) begin
      corrected_field = 16'h8000;
    end else begin
      corrected_field = corrected[15:0];
    end
  end

  assign select = wrap_s == 2'b01 || wrap_s == 2'b10;
  assign field_d = select ? corrected_field & field_rst_n : release_field_d;

endmodule
