// Lancelet-DDS testbench constants, tables and reporting
`timescale 1ns/1ps

package lancelet_tb_pkg;

  localparam int LANES = 4;
  localparam int DAC_BITS = 10 * LANES;
  localparam int MACROS = 4 * LANES;
  localparam int RING_ID = 1;
  localparam real PI = 3.14159265358979323846;

  // Ring commands
  localparam bit [3:0] CMD_WRITE = 4'h1;
  localparam bit [3:0] CMD_READ = 4'h2;
  localparam bit [3:0] CMD_TABLE = 4'h3;
  localparam bit [3:0] CMD_TRACE = 4'h4;

  // Status codes
  localparam bit [7:0] ST_OK = 8'h01;
  localparam bit [7:0] ST_PENDING = 8'h02;
  localparam bit [7:0] ST_DONE = 8'h03;
  localparam bit [7:0] ST_BUSY = 8'h04;
  localparam bit [7:0] ST_ABORTED = 8'h05;
  localparam bit [7:0] ST_ERROR = 8'h06;

  // Ring domain
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_RESET_FLAGS = 16'h0001;
  localparam bit [15:0] A_LINK_STATUS = 16'h0002;
  localparam bit [15:0] A_SCRATCH = 16'h0003;

  // Core domain
  localparam bit [15:0] A_PROFILE = 16'h1000;
  localparam bit [15:0] A_GAIN_I = 16'h1100;
  localparam bit [15:0] A_GAIN_Q = 16'h1101;
  localparam bit [15:0] A_OFFSET_I = 16'h1102;
  localparam bit [15:0] A_OFFSET_Q = 16'h1103;
  localparam bit [15:0] A_IQ_SKEW = 16'h1104;
  localparam bit [15:0] A_CORE_STATUS = 16'h1105;
  localparam bit [15:0] A_CHIRP_COUNT = 16'h1106;

  // Monitor domain
  localparam bit [15:0] A_LOOP_CONTROL = 16'h2000;
  localparam bit [15:0] A_DITHER_AMPLITUDE0 = 16'h2001;
  localparam bit [15:0] A_DITHER_PERIOD = 16'h2004;
  localparam bit [15:0] A_REFERENCE_DELAY = 16'h2005;
  localparam bit [15:0] A_LOOP_GAIN = 16'h2006;
  localparam bit [15:0] A_BIAS0 = 16'h2008;
  localparam bit [15:0] A_TRACE_CONTROL = 16'h200C;
  localparam bit [15:0] A_TRACE_STATUS = 16'h200D;

  // Tables and traces
  localparam bit [15:0] A_TRACE = 16'h3000;
  localparam bit [15:0] A_TABLE = 16'h4000;

  // Profile register offsets
  localparam bit [15:0] P_F0_LO = 16'd0;
  localparam bit [15:0] P_F0_HI = 16'd1;
  localparam bit [15:0] P_P0_LO = 16'd2;
  localparam bit [15:0] P_P0_HI = 16'd3;
  localparam bit [15:0] P_AMPLITUDE = 16'd4;
  localparam bit [15:0] P_SEGMENTS = 16'd5;
  localparam bit [15:0] P_SLOPE_LO = 16'd8;
  localparam bit [15:0] P_SLOPE_HI = 16'd9;
  localparam bit [15:0] P_LENGTH = 16'd10;

  // Reset values
  localparam bit [31:0] DITHER_PERIOD_RESET = 32'h0000_8654;
  localparam bit [31:0] LOOP_GAIN_RESET = 32'h0000_1F1F;
  localparam bit [31:0] ID_VALUE = {8'h00, 8'(LANES), 8'h01, 8'h4C};

  typedef struct packed {
    logic [39:0] f0;
    logic [39:0] p0;
    logic [15:0] amplitude;
    logic [2:0] segments;
    logic [3:0][39:0] slope;
    logic [3:0][23:0] length;
  } profile_t;

  function automatic profile_t make_profile(bit [39:0] f0, bit [39:0] p0, bit [15:0] amplitude, int segments,
                                            bit [39:0] slope0, int length0, bit [39:0] slope1 = 0, int length1 = 0,
                                            bit [39:0] slope2 = 0, int length2 = 0, bit [39:0] slope3 = 0,
                                            int length3 = 0);
    profile_t p;
    p.f0 = f0;
    p.p0 = p0;
    p.amplitude = amplitude;
    p.segments = 3'(segments);
    p.slope[0] = slope0;
    p.slope[1] = slope1;
    p.slope[2] = slope2;
    p.slope[3] = slope3;
    p.length[0] = 24'(length0);
    p.length[1] = 24'(length1);
    p.length[2] = 24'(length2);
    p.length[3] = 24'(length3);
    return p;
  endfunction

  // Zero frequency, phase and amplitude keep every lane on quarter-wave entries 0 and 255
  function automatic profile_t flat_profile(int segments, int length0, int length1 = 0, int length2 = 0,
                                            int length3 = 0);
    return make_profile(40'h0, 40'h0, 16'h0000, segments, 40'h0, length0, 40'h0, length1, 40'h0, length2, 40'h0,
                        length3);
  endfunction

  function automatic longint chirp_cycles(longint samples);
    return (samples + LANES - 1) / LANES;
  endfunction

  // Frequency in turns per sample, as a 40-bit word
  function automatic bit [39:0] turns(real value);
    return 40'(longint'(value * 1099511627776.0));
  endfunction

  // Reporting
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
  endfunction

  function automatic string status_name(bit [7:0] status);
    case (status)
      ST_OK: return "ok";
      ST_PENDING: return "pending";
      ST_DONE: return "done";
      ST_BUSY: return "busy";
      ST_ABORTED: return "aborted";
      ST_ERROR: return "error";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  // Quarter-sine table word: value and slope to the next entry
  function automatic bit [31:0] sine_word(int index);
    int value;
    int next;
    value = $rtoi(32767.0 * $sin(PI * index / 512.0) + 0.5);
    next = $rtoi(32767.0 * $sin(PI * (index + 1) / 512.0) + 0.5);
    return {16'(next - value), 16'(value)};
  endfunction

  // Arcsine table word for an arm whose full-field code is full_code
  function automatic bit [31:0] arcsine_word(int index, int full_code);
    real scale;
    int value;
    int next;
    scale = 32.0 * full_code * 2.0 / PI;
    value = $rtoi(scale * $asin(index / 256.0) + 0.5);
    next = $rtoi(scale * $asin((index + 1) / 256.0) + 0.5);
    return {16'(next - value), 16'(value)};
  endfunction

  function automatic int signed16(bit [15:0] value);
    return int'($signed(value));
  endfunction

endpackage
