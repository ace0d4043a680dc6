// Monitor registers and the far end of the ring-to-monitor link.
// We pop one request at a time into a command register and act on it in the next cycle: a write lands in the
// settings bank, the bias controller or the trace unit, a register read answers in the cycle after that, and
// a trace read waits for the trace unit. Every split request gets exactly one response with its tag.
module lancelet_mon_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // link far side
  input  logic        far_req_valid,
  input  logic [2:0]  far_req_kind,
  input  logic [15:0] far_req_addr,
  // Monitor registers are at most 16 bits wide, so the upper write data is not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] far_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        far_req_tag,
  output logic        far_req_pop,
  output logic        far_rsp_push,
  output logic        far_rsp_busy,
  output logic [31:0] far_rsp_data,
  output logic        far_rsp_tag,
  input  logic        far_rsp_ready,
  input  logic        far_link_ready,

  // bias controller settings
  output logic [2:0]  loop_enable,
  output logic [2:0]  loop_invert,
  output logic [11:0] dither_amplitude0,
  output logic [11:0] dither_amplitude1,
  output logic [11:0] dither_amplitude2,
  output logic [15:0] dither_period,
  output logic [7:0]  reference_delay,
  output logic [4:0]  proportional_shift,
  output logic [4:0]  integral_shift,
  output logic [2:0]  bias_write,
  output logic [15:0] bias_write_data,
  input  logic [15:0] bias0,
  input  logic [15:0] bias1,
  input  logic [15:0] bias2,

  // trace unit
  output logic        trace_control_write,
  output logic [1:0]  trace_control_data,
  output logic        trace_armed,
  output logic        trace_start_on_chirp,
  output logic        trace_read_request,
  output logic [10:0] trace_read_address,
  input  logic        trace_read_valid,
  input  logic        trace_read_busy,
  input  logic [31:0] trace_read_data,
  input  logic        trace_running,
  input  logic        trace_done
);

  localparam logic [2:0] KIND_WRITE      = 3'd0;
  localparam logic [2:0] KIND_READ       = 3'd1;
  localparam logic [2:0] KIND_TRACE_READ = 3'd4;

  localparam logic [3:0] REG_LOOP_CONTROL    = 4'h0;
  localparam logic [3:0] REG_DITHER0         = 4'h1;
  localparam logic [3:0] REG_DITHER1         = 4'h2;
  localparam logic [3:0] REG_DITHER2         = 4'h3;
  localparam logic [3:0] REG_DITHER_PERIOD   = 4'h4;
  localparam logic [3:0] REG_REFERENCE_DELAY = 4'h5;
  localparam logic [3:0] REG_LOOP_GAIN       = 4'h6;
  localparam logic [3:0] REG_BIAS0           = 4'h8;
  localparam logic [3:0] REG_BIAS1           = 4'h9;
  localparam logic [3:0] REG_BIAS2           = 4'hA;
  localparam logic [3:0] REG_TRACE_CONTROL   = 4'hC;
  localparam logic [3:0] REG_TRACE_STATUS    = 4'hD;

  // request in service
  logic        command_valid;
  logic [2:0]  command_kind;
  logic [15:0] command_addr;
  logic [15:0] command_data;
  logic        command_tag;
  logic        response_valid;
  logic        response_busy;
  logic [31:0] response_data;
  logic        trace_wait;
  logic        idle;

  assign idle        = ~command_valid & ~response_valid & ~trace_wait;
  assign far_req_pop = far_req_valid & far_link_ready & idle & ((far_req_kind == KIND_WRITE) | far_rsp_ready);

  // decode
  logic       monitor_register;
  logic [3:0] register_index;
  logic       write_command;
  logic       read_command;
  logic       trace_command;

  assign monitor_register = command_addr[15:4] == 12'h200;
  assign register_index   = command_addr[3:0];
  assign write_command    = command_valid & (command_kind == KIND_WRITE) & monitor_register;
  assign read_command     = command_valid & (command_kind == KIND_READ);
  assign trace_command    = command_valid & (command_kind == KIND_TRACE_READ);

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (monitor_register) begin
      case (register_index)
        REG_LOOP_CONTROL:    read_value = {25'b0, loop_invert, 1'b0, loop_enable};
        REG_DITHER0:         read_value = {20'b0, dither_amplitude0};
        REG_DITHER1:         read_value = {20'b0, dither_amplitude1};
        REG_DITHER2:         read_value = {20'b0, dither_amplitude2};
        REG_DITHER_PERIOD:   read_value = {16'b0, dither_period};
        REG_REFERENCE_DELAY: read_value = {24'b0, reference_delay};
        REG_LOOP_GAIN:       read_value = {19'b0, integral_shift, 3'b0, proportional_shift};
        REG_BIAS0:           read_value = {16'b0, bias0};
        REG_BIAS1:           read_value = {16'b0, bias1};
        REG_BIAS2:           read_value = {16'b0, bias2};
        REG_TRACE_CONTROL:   read_value = {29'b0, trace_start_on_chirp, 1'b0, trace_armed};
        REG_TRACE_STATUS:    read_value = {30'b0, trace_done, trace_running};
        default:             read_value = '0;
      endcase
    end
  end

  // command and response registers
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid  <= 1'b0;
      command_kind   <= '0;
      command_addr   <= '0;
      command_data   <= '0;
      command_tag    <= 1'b0;
      response_valid <= 1'b0;
      response_busy  <= 1'b0;
      response_data  <= '0;
      trace_wait     <= 1'b0;
    end else begin
      command_valid <= far_req_pop;
      if (far_req_pop) begin
        command_kind <= far_req_kind;
        command_addr <= far_req_addr;
        command_data <= far_req_data[15:0];
        command_tag  <= far_req_tag;
      end

      // Kinds other than write, register read and trace read do not belong to this link, and are refused.
      if (command_valid && command_kind != KIND_WRITE && command_kind != KIND_TRACE_READ) begin
        response_valid <= 1'b1;
        response_busy  <= ~read_command;
        response_data  <= read_command ? read_value : '0;
      end else if (far_rsp_push || !far_link_ready) begin
        response_valid <= 1'b0;
      end

      if (trace_command) begin
        trace_wait <= 1'b1;
      end else if (far_rsp_push || !far_link_ready) begin
        trace_wait <= 1'b0;
      end
    end
  end

  // responses
  logic trace_response;

  assign trace_response = trace_wait & trace_read_valid;
  assign far_rsp_push   = far_link_ready & (response_valid | trace_response);
  assign far_rsp_busy   = response_valid ? response_busy : trace_read_busy;
  assign far_rsp_data   = response_valid ? response_data : trace_read_data;
  assign far_rsp_tag    = command_tag;

  assign trace_read_request = trace_command;
  assign trace_read_address = command_addr[10:0];

  // writes outside the settings bank
  logic settings_write;

  always_comb begin
    settings_write = 1'b0;
    bias_write     = '0;
    if (write_command) begin
      case (register_index)
        REG_LOOP_CONTROL, REG_DITHER0, REG_DITHER1, REG_DITHER2, REG_DITHER_PERIOD,
        REG_REFERENCE_DELAY, REG_LOOP_GAIN, REG_TRACE_CONTROL: settings_write = 1'b1;
        REG_BIAS0: bias_write[0] = 1'b1;
        REG_BIAS1: bias_write[1] = 1'b1;
        REG_BIAS2: bias_write[2] = 1'b1;
        default: ;
      endcase
    end
  end

  assign bias_write_data     = command_data[15:0];
  assign trace_control_write = write_command & (register_index == REG_TRACE_CONTROL);
  assign trace_control_data  = command_data[1:0];

  // DITHER_PERIOD fields outside 1 to 14 are stored as the nearest legal value.
  function automatic logic [3:0] legal_period(input logic [3:0] field);
    if (field == 4'd0) begin
      return 4'd1;
    end else if (field == 4'd15) begin
      return 4'd14;
    end
    return field;
  endfunction

  // settings bank
  logic settings_clk;

  lancelet_clock_gate u_cg_settings (
    .clk         (clk),
    .enable      (settings_write | rst),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      loop_enable          <= '0;
      loop_invert          <= '0;
      dither_amplitude0    <= '0;
      dither_amplitude1    <= '0;
      dither_amplitude2    <= '0;
      dither_period        <= 16'h8654;
      reference_delay      <= '0;
      proportional_shift   <= 5'h1f;
      integral_shift       <= 5'h1f;
      trace_armed          <= 1'b0;
      trace_start_on_chirp <= 1'b0;
    end else if (settings_write) begin
      case (register_index)
        REG_LOOP_CONTROL: begin
          loop_enable <= command_data[2:0];
          loop_invert <= command_data[6:4];
        end
        REG_DITHER0:         dither_amplitude0 <= command_data[11:0];
        REG_DITHER1:         dither_amplitude1 <= command_data[11:0];
        REG_DITHER2:         dither_amplitude2 <= command_data[11:0];
        REG_DITHER_PERIOD: begin
          dither_period <= {legal_period(command_data[15:12]), legal_period(command_data[11:8]),
                            legal_period(command_data[7:4]), legal_period(command_data[3:0])};
        end
        REG_REFERENCE_DELAY: reference_delay <= command_data[7:0];
        REG_LOOP_GAIN: begin
          proportional_shift <= command_data[4:0];
          integral_shift     <= command_data[12:8];
        end
        REG_TRACE_CONTROL: begin
          trace_armed          <= command_data[0];
          trace_start_on_chirp <= command_data[2];
        end
        default: ;
      endcase
    end
  end

endmodule
