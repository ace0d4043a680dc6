// Unit testbench of the monitor domain.
// The link's far side is driven directly. The monitor model turns the bias words into the photodiode power
// P = a^2 + b^2 + 2ab cos(phi) with a = sin(k0 (word0 - null0)), b = sin(k1 (word1 - null1)) and
// phi = 90 degrees + k2 (word2 - null2), and answers a bias word launched at edge m with the sample that
// the ADC pin captures at edge m + MODEL_LATENCY + 1, so the right reference delay is MODEL_LATENCY + 2.
// A reference model of the lock-ins checks every window's error, integrator and bias word bit for bit.
`timescale 1ns / 1ps

module mon_tb;

  localparam int    MODEL_LATENCY = 5;
  localparam int    RIGHT_DELAY   = MODEL_LATENCY + 2;
  localparam int    WINDOW        = 256;
  localparam real   PI            = 3.14159265358979;
  localparam real   ADC_OFFSET    = 200.0;
  localparam real   ADC_GAIN      = 8000.0;
  localparam real   ARM_SCALE     = PI / 32768.0;
  localparam real   PHASE_SCALE   = 2.0 * PI / 32768.0;

  localparam logic [15:0] LOOP_CONTROL    = 16'h2000;
  localparam logic [15:0] DITHER0         = 16'h2001;
  localparam logic [15:0] DITHER1         = 16'h2002;
  localparam logic [15:0] DITHER2         = 16'h2003;
  localparam logic [15:0] DITHER_PERIOD   = 16'h2004;
  localparam logic [15:0] REFERENCE_DELAY = 16'h2005;
  localparam logic [15:0] LOOP_GAIN       = 16'h2006;
  localparam logic [15:0] BIAS0           = 16'h2008;
  localparam logic [15:0] TRACE_CONTROL   = 16'h200C;
  localparam logic [15:0] TRACE_STATUS    = 16'h200D;
  localparam logic [15:0] TRACE_BASE      = 16'h3000;

  // clock
  logic clk = 1'b0;

  always #1.25 clk = ~clk;

  // device under test
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        far_req_valid = 1'b0;
  logic [2:0]  far_req_kind = '0;
  logic [15:0] far_req_addr = '0;
  logic [31:0] far_req_data = '0;
  logic        far_req_tag = 1'b0;
  logic        far_req_pop;
  logic        far_rsp_push;
  logic        far_rsp_busy;
  logic [31:0] far_rsp_data;
  logic        far_rsp_tag;
  logic        far_rsp_ready = 1'b1;
  logic        far_link_ready = 1'b1;
  logic [11:0] mon_adc = '0;
  logic [15:0] bias_word0;
  logic [15:0] bias_word1;
  logic [15:0] bias_word2;
  logic        bias_strobe;
  logic        chirp_start = 1'b0;

  logic [2:0]  loop_enable;
  logic [2:0]  loop_invert;
  logic [11:0] dither_amplitude0;
  logic [11:0] dither_amplitude1;
  logic [11:0] dither_amplitude2;
  logic [15:0] dither_period;
  logic [7:0]  reference_delay;
  logic [4:0]  proportional_shift;
  logic [4:0]  integral_shift;
  logic [2:0]  bias_write;
  logic [15:0] bias_write_data;
  logic [15:0] bias0;
  logic [15:0] bias1;
  logic [15:0] bias2;
  logic [11:0] sample;
  logic        loop_word_valid;
  logic [63:0] loop_word0;
  logic [63:0] loop_word1;
  logic [63:0] loop_word2;
  logic        trace_control_write;
  logic [1:0]  trace_control_data;
  logic        trace_armed;
  logic        trace_start_on_chirp;
  logic        trace_read_request;
  logic [10:0] trace_read_address;
  logic        trace_read_valid;
  logic        trace_read_busy;
  logic [31:0] trace_read_data;
  logic        trace_running;
  logic        trace_done;

  lancelet_mon_regs u_mon_regs (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .far_req_valid        (far_req_valid),
    .far_req_kind         (far_req_kind),
    .far_req_addr         (far_req_addr),
    .far_req_data         (far_req_data),
    .far_req_tag          (far_req_tag),
    .far_req_pop          (far_req_pop),
    .far_rsp_push         (far_rsp_push),
    .far_rsp_busy         (far_rsp_busy),
    .far_rsp_data         (far_rsp_data),
    .far_rsp_tag          (far_rsp_tag),
    .far_rsp_ready        (far_rsp_ready),
    .far_link_ready       (far_link_ready),
    .loop_enable          (loop_enable),
    .loop_invert          (loop_invert),
    .dither_amplitude0    (dither_amplitude0),
    .dither_amplitude1    (dither_amplitude1),
    .dither_amplitude2    (dither_amplitude2),
    .dither_period        (dither_period),
    .reference_delay      (reference_delay),
    .proportional_shift   (proportional_shift),
    .integral_shift       (integral_shift),
    .bias_write           (bias_write),
    .bias_write_data      (bias_write_data),
    .bias0                (bias0),
    .bias1                (bias1),
    .bias2                (bias2),
    .trace_control_write  (trace_control_write),
    .trace_control_data   (trace_control_data),
    .trace_armed          (trace_armed),
    .trace_start_on_chirp (trace_start_on_chirp),
    .trace_read_request   (trace_read_request),
    .trace_read_address   (trace_read_address),
    .trace_read_valid     (trace_read_valid),
    .trace_read_busy      (trace_read_busy),
    .trace_read_data      (trace_read_data),
    .trace_running        (trace_running),
    .trace_done           (trace_done)
  );

  lancelet_bias u_bias (
    .clk                (clk),
    .rst                (rst),
    .mon_adc            (mon_adc),
    .bias_word0         (bias_word0),
    .bias_word1         (bias_word1),
    .bias_word2         (bias_word2),
    .bias_strobe        (bias_strobe),
    .loop_enable        (loop_enable),
    .loop_invert        (loop_invert),
    .dither_amplitude0  (dither_amplitude0),
    .dither_amplitude1  (dither_amplitude1),
    .dither_amplitude2  (dither_amplitude2),
    .dither_period      (dither_period),
    .reference_delay    (reference_delay),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .bias_write         (bias_write),
    .bias_write_data    (bias_write_data),
    .bias0              (bias0),
    .bias1              (bias1),
    .bias2              (bias2),
    .sample             (sample),
    .loop_word_valid    (loop_word_valid),
    .loop_word0         (loop_word0),
    .loop_word1         (loop_word1),
    .loop_word2         (loop_word2)
  );

  lancelet_trace u_trace (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .control_write   (trace_control_write),
    .control_data    (trace_control_data),
    .armed           (trace_armed),
    .start_on_chirp  (trace_start_on_chirp),
    .chirp_start     (chirp_start),
    .sample          (sample),
    .loop_word_valid (loop_word_valid),
    .loop_word0      (loop_word0),
    .loop_word1      (loop_word1),
    .loop_word2      (loop_word2),
    .read_request    (trace_read_request),
    .read_address    (trace_read_address),
    .read_valid      (trace_read_valid),
    .read_busy       (trace_read_busy),
    .read_data       (trace_read_data),
    .running         (trace_running),
    .done            (trace_done)
  );

  // bookkeeping
  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL  %0d ns  %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // monitor model
  real arm_scale0   = ARM_SCALE;
  real arm_scale1   = ARM_SCALE;
  real phase_scale  = PHASE_SCALE;
  real null0        = 32768.0 + 1500.0;
  real null1        = 32768.0 - 1200.0;
  real null2        = 32768.0 + 2730.67;
  int  clipped      = 0;
  logic [11:0] model_line [MODEL_LATENCY];

  function automatic real phase_degrees(input real word);
    return 90.0 + phase_scale * (word - null2) * 180.0 / PI;
  endfunction

  always @(negedge clk) begin
    real a;
    real b;
    real phi;
    real power;
    real level;
    int  code;

    a     = $sin(arm_scale0 * (real'(bias_word0) - null0));
    b     = $sin(arm_scale1 * (real'(bias_word1) - null1));
    phi   = PI / 2.0 + phase_scale * (real'(bias_word2) - null2);
    power = a * a + b * b + 2.0 * a * b * $cos(phi);
    level = ADC_OFFSET + ADC_GAIN * power;
    code  = int'(level);
    if (code > 4095) begin
      code = 4095;
      clipped++;
    end else if (code < 0) begin
      code = 0;
    end
    mon_adc <= model_line[MODEL_LATENCY-1];
    for (int i = MODEL_LATENCY - 1; i > 0; i--) begin
      model_line[i] <= model_line[i-1];
    end
    model_line[0] <= 12'(code);
  end

  // link far-side driver
  // Every access goes through one driver process, so the handshake code exists once in the compiled bench.
  logic        next_tag = 1'b0;
  bit          job_start = 1'b0;
  bit          job_finished = 1'b0;
  logic [2:0]  job_kind;
  logic [15:0] job_addr;
  logic [31:0] job_data;
  logic [31:0] job_result;
  logic        job_busy;

  initial begin
    forever begin
      int wait_cycles;

      wait (job_start);
      job_start = 1'b0;
      @(negedge clk);
      far_req_valid <= 1'b1;
      far_req_kind  <= job_kind;
      far_req_addr  <= job_addr;
      far_req_data  <= job_data;
      far_req_tag   <= next_tag;
      forever begin
        #1;
        if (far_req_pop) begin
          break;
        end
        @(negedge clk);
      end
      @(negedge clk);
      far_req_valid <= 1'b0;
      job_result = '0;
      job_busy   = 1'b0;
      if (job_kind != 3'd0) begin
        wait_cycles = 0;
        forever begin
          #1;
          if (far_rsp_push || wait_cycles > 20) begin
            break;
          end
          wait_cycles++;
          @(negedge clk);
        end
        if (!far_rsp_push) begin
          fail($sformatf("no response to kind %0d address %h", job_kind, job_addr));
          job_busy = 1'b1;
        end else begin
          check(far_rsp_tag == next_tag, $sformatf("response tag %0d for request tag %0d", far_rsp_tag, next_tag));
          job_result = far_rsp_data;
          job_busy   = far_rsp_busy;
        end
        next_tag = ~next_tag;
      end
      job_finished = 1'b1;
    end
  end

  task automatic access(input logic [2:0] kind, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] result, output logic busy);
    job_kind  = kind;
    job_addr  = addr;
    job_data  = data;
    job_start = 1'b1;
    wait (job_finished);
    job_finished = 1'b0;
    result = job_result;
    busy   = job_busy;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] result;
    logic        busy;

    access(3'd0, addr, data, result, busy);
  endtask

  task automatic split(input logic [2:0] kind, input logic [15:0] addr, output logic [31:0] data, output logic busy);
    access(kind, addr, 32'h0, data, busy);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic busy;

    split(3'd1, addr, data, busy);
    check(!busy, $sformatf("register read %h answered busy", addr));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;

    read_register(addr, data);
    check(data == value, $sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic read_trace(input int buffer, input int word, input int half, output logic [31:0] data,
                            output logic busy);
    split(3'd4, TRACE_BASE + 16'(512 * buffer + 2 * word + half), data, busy);
  endtask

  task automatic run_windows(input int count);
    repeat (count * WINDOW) @(negedge clk);
  endtask

  function automatic int distance(input logic [15:0] word, input real target);
    return int'(real'(word) - target);
  endfunction

  // reference model of the lock-ins
  logic        reset_at_edge;
  logic [11:0] adc_at_edge;

  always @(posedge clk) begin
    reset_at_edge <= rst;
    adc_at_edge   <= mon_adc;
    cycle         <= cycle + 1;
  end

  int          model_count;
  int          model_sample;
  longint      model_sum [3];
  bit          model_primed;
  logic [95:0] expected_error [$];
  int          sample_history [1 << 21];
  bit          pending_valid;
  int          pending_term [3];
  bit          pending_end;
  logic [2:0]  pending_invert;

  function automatic bit count_bit(input int count, input int index);
    return bit'((count >> index) & 1);
  endfunction

  always @(negedge clk) begin
    int period [3];
    int window;
    int delayed;
    bit negative [3];

    if (reset_at_edge) begin
      model_count   = 0;
      model_sample  = 0;
      model_primed  = 1'b0;
      pending_valid = 1'b0;
      for (int i = 0; i < 3; i++) begin
        model_sum[i] = 0;
      end
    end else begin
      if (pending_valid) begin
        if (pending_end) begin
          if (model_primed) begin
            logic [95:0] errors_now;
            for (int i = 0; i < 3; i++) begin
              longint error_sum;
              error_sum = model_sum[i] + pending_term[i];
              errors_now[32*i +: 32] = 32'(pending_invert[i] ? -error_sum : error_sum);
            end
            expected_error.push_back(errors_now);
          end
          model_primed = 1'b1;
          for (int i = 0; i < 3; i++) begin
            model_sum[i] = 0;
          end
        end else begin
          for (int i = 0; i < 3; i++) begin
            model_sum[i] += pending_term[i];
          end
        end
      end
      model_count  = (model_count + 1) % 16384;
      model_sample = int'(adc_at_edge);
    end
    sample_history[cycle % (1 << 21)] = model_sample;
    check_pins();

    period[0] = int'(dither_period[3:0]);
    period[1] = int'(dither_period[7:4]);
    period[2] = int'(dither_period[11:8]);
    window    = int'(dither_period[15:12]);
    delayed   = (model_count - int'(reference_delay) + 16384) % 16384;
    negative[0] = count_bit(delayed, period[0] - 1);
    negative[1] = count_bit(delayed, period[1] - 1);
    negative[2] = negative[0] ^ negative[1];
    for (int i = 0; i < 3; i++) begin
      pending_term[i] = negative[i] ? -model_sample : model_sample;
    end
    pending_end    = (model_count % (1 << window)) == (1 << window) - 1;
    pending_invert = loop_invert;
    pending_valid  = 1'b1;
  end

  // dither and strobe check
  logic [15:0] previous_pins [3];
  logic [15:0] previous_word [3];
  logic [11:0] previous_amplitude [3];
  logic [15:0] previous_period;
  int          previous_count;
  bit          previous_reset = 1'b1;
  int          strobes = 0;
  int          saturated = 0;
  int          pin_min [3];
  int          pin_max [3];

  task automatic clear_pin_range();
    for (int i = 0; i < 3; i++) begin
      pin_min[i] = 65535;
      pin_max[i] = 0;
    end
  endtask

  task automatic check_pins();
    logic [15:0] pins [3];

    pins[0] = bias_word0;
    pins[1] = bias_word1;
    pins[2] = bias_word2;
    if (reset_at_edge) begin
      for (int i = 0; i < 3; i++) begin
        check(pins[i] == 16'h8000, $sformatf("bias word %0d is %h in reset", i, pins[i]));
      end
      check(!bias_strobe, "strobe in reset");
    end else if (!previous_reset) begin
      for (int i = 0; i < 3; i++) begin
        int  period;
        int  expected;

        period   = int'(previous_period[4*i +: 4]);
        expected = count_bit(previous_count, period - 1) ? int'(previous_word[i]) - int'(previous_amplitude[i])
                                                         : int'(previous_word[i]) + int'(previous_amplitude[i]);
        if (expected < 0 || expected > 65535) begin
          saturated++;
          expected = expected < 0 ? 0 : 65535;
        end
        check(int'(pins[i]) == expected, $sformatf("bias word %0d is %h, expected %h", i, pins[i], expected));
        pin_min[i] = int'(pins[i]) < pin_min[i] ? int'(pins[i]) : pin_min[i];
        pin_max[i] = int'(pins[i]) > pin_max[i] ? int'(pins[i]) : pin_max[i];
      end
      check(bias_strobe == ((pins[0] != previous_pins[0]) || (pins[1] != previous_pins[1])
                            || (pins[2] != previous_pins[2])), "strobe does not match a word change");
    end
    if (bias_strobe) begin
      strobes++;
    end
    previous_pins      = pins;
    previous_word[0]   = u_bias.word[0];
    previous_word[1]   = u_bias.word[1];
    previous_word[2]   = u_bias.word[2];
    previous_amplitude[0] = dither_amplitude0;
    previous_amplitude[1] = dither_amplitude1;
    previous_amplitude[2] = dither_amplitude2;
    previous_period    = dither_period;
    previous_count     = model_count;
    previous_reset     = reset_at_edge;
  endtask

  // PI check against the reference errors
  logic [23:0] state_before [3];
  logic [15:0] word_before  [3];
  logic [4:0]  shift_integral;
  logic [4:0]  shift_proportional;
  logic [2:0]  enable_at_update;
  logic [11:0] amplitude_at_update [3];
  bit          written_during_update;
  int          updates_checked = 0;
  int          loop_events_cycle [$];
  logic [191:0] loop_events [$];

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  always @(negedge clk) begin
    if (u_bias.update1) begin
      written_during_update = |bias_write;
      shift_integral        = integral_shift;
      enable_at_update      = loop_enable;
      amplitude_at_update[0] = dither_amplitude0;
      amplitude_at_update[1] = dither_amplitude1;
      amplitude_at_update[2] = dither_amplitude2;
      for (int i = 0; i < 3; i++) begin
        state_before[i] = u_bias.state[i];
      end
    end
    if (u_bias.update2) begin
      written_during_update |= |bias_write;
      shift_proportional = proportional_shift;
      for (int i = 0; i < 3; i++) begin
        word_before[i] = u_bias.word[i];
      end
    end
    if (loop_word_valid) begin
      logic [63:0] words [3];
      longint      error_now [3];
      logic [95:0] error_entry;

      words[0] = loop_word0;
      words[1] = loop_word1;
      words[2] = loop_word2;
      loop_events_cycle.push_back(cycle);
      loop_events.push_back({loop_word2, loop_word1, loop_word0});
      if (expected_error.size() == 0) begin
        fail("loop word without a reference window");
      end else begin
        error_entry = expected_error.pop_front();
        for (int i = 0; i < 3; i++) begin
          error_now[i] = longint'($signed(error_entry[32*i +: 32]));
        end
        for (int i = 0; i < 3; i++) begin
          longint d;
          longint state_expected;
          longint word_expected;
          longint error_field;

          d = longint'(amplitude_at_update[i]);
          error_field = clamp(error_now[i], -8388608, 8388607);
          check(words[i][63:40] == 24'(error_field),
                $sformatf("loop %0d error %h, expected %0d", i, words[i][63:40], error_now[i]));
          if (enable_at_update[i]) begin
            state_expected = clamp(longint'(state_before[i]) + (error_now[i] >>> shift_integral),
                                   256 * d, 256 * (65535 - d));
            word_expected  = clamp((state_expected >>> 8) + (error_now[i] >>> shift_proportional),
                                   d, 65535 - d);
          end else begin
            state_expected = longint'(state_before[i]);
            word_expected  = longint'(word_before[i]);
          end
          if (!written_during_update) begin
            check(words[i][39:16] == 24'(state_expected),
                  $sformatf("loop %0d integrator %h, expected %h", i, words[i][39:16], 24'(state_expected)));
            check(words[i][15:0] == 16'(word_expected),
                  $sformatf("loop %0d word %h, expected %h", i, words[i][15:0], 16'(word_expected)));
          end
        end
        updates_checked++;
      end
    end
  end


  // trace start and read collisions
  int trace_start_cycle = -1;

  always @(negedge clk) begin
    if (trace_running && trace_start_cycle < 0) begin
      trace_start_cycle = cycle;
    end
    if (!reset_at_edge) begin
      for (int b = 0; b < 4; b++) begin
        check(!(u_trace.write_request[b] && u_trace.read_slot[b]), "trace write and read in one macro cycle");
      end
    end
  end

  // test sequences
  task automatic configure_loops(input logic [2:0] enable);
    write_register(LOOP_CONTROL, {25'b0, 3'b011, 1'b0, enable});
  endtask

  task automatic set_words(input int word0, input int word1, input int word2);
    write_register(BIAS0, 32'(word0));
    write_register(BIAS0 + 16'd1, 32'(word1));
    write_register(BIAS0 + 16'd2, 32'(word2));
  endtask

  task automatic read_words(output logic [15:0] word0, output logic [15:0] word1, output logic [15:0] word2);
    logic [31:0] data;

    read_register(BIAS0, data);
    word0 = data[15:0];
    read_register(BIAS0 + 16'd1, data);
    word1 = data[15:0];
    read_register(BIAS0 + 16'd2, data);
    word2 = data[15:0];
  endtask

  task automatic rail(input int loop, input bit upper);
    logic [15:0] words [3];
    int          d;
    int          start;
    int          previous;
    int          rail_word;
    bit          monotonic;

    d         = loop == 2 ? 256 : 1024;
    start     = upper ? 65535 - 9000 : 9000;
    rail_word = upper ? 65535 - d : d;
    configure_loops(3'b000);
    arm_scale0  = ARM_SCALE;
    arm_scale1  = ARM_SCALE;
    phase_scale = PHASE_SCALE;
    null0       = 32768.0 + 1500.0;
    null1       = 32768.0 - 1200.0;
    null2       = 32768.0;
    case (loop)
      0: begin
        arm_scale0 = PI / 262144.0;
        null0      = upper ? 65535.0 + 12000.0 : -12000.0;
      end
      1: begin
        arm_scale1 = PI / 262144.0;
        null1      = upper ? 65535.0 + 12000.0 : -12000.0;
      end
      default: begin
        phase_scale = PI / 131072.0;
        null2       = upper ? 65535.0 + 12000.0 : -12000.0;
      end
    endcase
    set_words(loop == 0 ? start : int'(null0), loop == 1 ? start : int'(null1), loop == 2 ? start : 32768);
    configure_loops(3'(1 << loop));
    clear_pin_range();
    // The first window holds the step of the BIASi write, which the lock-in does not cancel.
    previous  = start;
    monotonic = 1'b1;
    for (int n = 0; n < 400; n++) begin
      run_windows(1);
      read_words(words[0], words[1], words[2]);
      if (n > 0 && (upper ? int'(words[loop]) < previous : int'(words[loop]) > previous)) begin
        monotonic = 1'b0;
      end
      previous = int'(words[loop]);
      if (n > 8 && int'(words[loop]) == rail_word) begin
        break;
      end
    end
    run_windows(8);
    read_words(words[0], words[1], words[2]);
    check(monotonic, $sformatf("loop %0d moved back on its way to the %s rail", loop, upper ? "upper" : "lower"));
    check(int'(words[loop]) == rail_word,
          $sformatf("loop %0d word %0d at the %s rail, expected %0d", loop, words[loop], upper ? "upper" : "lower",
                    rail_word));
    check(int'(u_bias.state[loop]) == 256 * rail_word,
          $sformatf("loop %0d integrator %h at the rail, expected %h", loop, u_bias.state[loop], 256 * rail_word));
    check(upper ? pin_max[loop] == 65535 : pin_min[loop] == 0,
          $sformatf("loop %0d dithered word reached %0d to %0d", loop, pin_min[loop], pin_max[loop]));
    $display("rail  loop %0d %s: word %0d, integrator %0d, dithered word %0d to %0d", loop,
             upper ? "upper" : "lower", words[loop], u_bias.state[loop], pin_min[loop], pin_max[loop]);
  endtask

  initial begin
    logic [31:0] data;
    logic        busy;
    logic [15:0] words [3];
    int          offset0;
    int          offset1;
    int          start_cycle;
    logic [15:0] phase_word;

    clear_pin_range();

    // reset
    repeat (6) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);

    // defaults and read-back
    expect_register(LOOP_CONTROL, 32'h0);
    expect_register(DITHER_PERIOD, 32'h8654);
    expect_register(LOOP_GAIN, 32'h1f1f);
    expect_register(BIAS0, 32'h8000);
    expect_register(BIAS0 + 16'd2, 32'h8000);
    expect_register(TRACE_STATUS, 32'h0);
    check(strobes == 0, "strobe with no dither");
    write_register(DITHER_PERIOD, 32'h0f0f);
    expect_register(DITHER_PERIOD, 32'h1e1e);
    write_register(DITHER_PERIOD, 32'hffff8654);
    expect_register(DITHER_PERIOD, 32'h8654);
    write_register(LOOP_GAIN, 32'h0007);
    expect_register(LOOP_GAIN, 32'h0007);
    write_register(REFERENCE_DELAY, 32'(RIGHT_DELAY));
    expect_register(REFERENCE_DELAY, 32'(RIGHT_DELAY));
    write_register(DITHER0, 32'd1024);
    write_register(DITHER1, 32'd1024);
    write_register(DITHER2, 32'hf100);
    expect_register(DITHER2, 32'h100);
    write_register(LOOP_CONTROL, 32'h30);
    expect_register(LOOP_CONTROL, 32'h30);
    expect_register(16'h2007, 32'h0);

    // a full response FIFO holds the pop
    far_rsp_ready <= 1'b0;
    @(negedge clk);
    fork
      read_register(DITHER0, data);
      begin
        repeat (10) begin
          #1;
          check(!far_req_pop, "pop with the response FIFO full");
          @(negedge clk);
        end
        far_rsp_ready <= 1'b1;
      end
    join
    check(data == 32'd1024, "read after the FIFO drained");

    // loops 0 and 1 from a wrong start, loop 2 held at 60 degrees
    $display("start loop 0 %0d, loop 1 %0d, phase %.1f degrees", distance(16'h8000, null0),
             distance(16'h8000, null1), phase_degrees(32768.0));
    configure_loops(3'b011);
    run_windows(150);
    read_words(words[0], words[1], words[2]);
    $display("after 150 windows: loop 0 %0d, loop 1 %0d", distance(words[0], null0), distance(words[1], null1));
    check(distance(words[0], null0) <= 4 && distance(words[0], null0) >= -4, "loop 0 did not converge");
    check(distance(words[1], null1) <= 4 && distance(words[1], null1) >= -4, "loop 1 did not converge");
    check(words[2] == 16'h8000, "disabled loop 2 moved");

    // loop 2 from 60 degrees
    configure_loops(3'b111);
    for (int n = 0; n < 4; n++) begin
      run_windows(75);
      read_words(words[0], words[1], words[2]);
      $display("after %0d windows: phase %.2f degrees", 75 * (n + 1), phase_degrees(real'(words[2])));
    end
    check(phase_degrees(real'(words[2])) > 89.5 && phase_degrees(real'(words[2])) < 90.5,
          "loop 2 did not converge to quadrature");
    check(distance(words[0], null0) <= 4 && distance(words[0], null0) >= -4, "loop 0 left the null");

    // reference delay half a dither period wrong
    phase_word = words[2];
    configure_loops(3'b000);
    set_words(int'(null0) + 1500, int'(null1), int'(phase_word));
    write_register(REFERENCE_DELAY, 32'(RIGHT_DELAY + 8));
    configure_loops(3'b001);
    run_windows(60);
    read_words(words[0], words[1], words[2]);
    offset0 = distance(words[0], null0);
    $display("delay %0d, loop 0 alone: after 60 windows %0d (start 1500)", RIGHT_DELAY + 8, offset0);
    check(offset0 > 3000 || offset0 < -3000, "loop 0 did not run away with the delay half its period wrong");

    configure_loops(3'b000);
    set_words(int'(null0), int'(null1) - 1200, int'(phase_word));
    write_register(REFERENCE_DELAY, 32'(RIGHT_DELAY + 16));
    configure_loops(3'b010);
    run_windows(60);
    read_words(words[0], words[1], words[2]);
    offset1 = distance(words[1], null1);
    $display("delay %0d, loop 1 alone: after 60 windows %0d (start -1200)", RIGHT_DELAY + 16, offset1);
    check(offset1 > 2400 || offset1 < -2400, "loop 1 did not run away with the delay half its period wrong");

    // With D eight cycles late the product reference of loop 2 turns into r1, which sees no phase error.
    configure_loops(3'b000);
    set_words(int'(null0), int'(null1), 32768);
    write_register(REFERENCE_DELAY, 32'(RIGHT_DELAY + 8));
    configure_loops(3'b100);
    run_windows(100);
    read_words(words[0], words[1], words[2]);
    $display("delay %0d, loop 2 alone: after 100 windows %.2f degrees (start 60)", RIGHT_DELAY + 8,
             phase_degrees(real'(words[2])));
    check(phase_degrees(real'(words[2])) < 63.0 && phase_degrees(real'(words[2])) > 57.0,
          "loop 2 moved with the delay half a dither period wrong");

    configure_loops(3'b000);
    set_words(int'(null0) + 1500, int'(null1) - 1200, 32768);
    write_register(REFERENCE_DELAY, 32'(RIGHT_DELAY));
    configure_loops(3'b111);
    run_windows(250);
    read_words(words[0], words[1], words[2]);
    offset0 = distance(words[0], null0);
    offset1 = distance(words[1], null1);
    $display("delay %0d, all loops: after 250 windows loop 0 %0d, loop 1 %0d, %.2f degrees", RIGHT_DELAY,
             offset0, offset1, phase_degrees(real'(words[2])));
    check(offset0 <= 4 && offset0 >= -4 && offset1 <= 4 && offset1 >= -4, "loops 0 and 1 did not converge");
    check(phase_degrees(real'(words[2])) > 89.5 && phase_degrees(real'(words[2])) < 90.5,
          "loop 2 did not converge with the right delay");

    // capture on the chirp start
    write_register(TRACE_CONTROL, 32'h5);
    expect_register(TRACE_CONTROL, 32'h5);
    repeat (37) @(negedge clk);
    check(!trace_running, "capture started before the chirp");
    trace_start_cycle = -1;
    chirp_start <= 1'b1;
    @(negedge clk);
    chirp_start <= 1'b0;
    start_cycle = cycle;
    read_trace(0, 0, 0, data, busy);
    check(busy, "trace read not refused during a capture");
    expect_register(TRACE_STATUS, 32'h1);
    for (int n = 0; n < 100 && !trace_done; n++) begin
      run_windows(4);
    end
    check(trace_start_cycle == start_cycle, $sformatf("capture started in cycle %0d, chirp start in cycle %0d",
                                                      trace_start_cycle, start_cycle - 1));
    expect_register(TRACE_STATUS, 32'h2);
    begin
      int first_event;
      int mismatches;

      mismatches = 0;
      for (int w = 0; w < 256; w++) begin
        logic [63:0] word;
        logic [63:0] expected;
        int          n;

        read_trace(0, w, 0, data, busy);
        word[31:0] = data;
        check(!busy, "trace read busy after the capture");
        read_trace(0, w, 1, data, busy);
        word[63:32] = data;
        n = 4 * w;
        expected = {16'(n),
                    12'(sample_history[trace_start_cycle - 1 + n + 3]),
                    12'(sample_history[trace_start_cycle - 1 + n + 2]),
                    12'(sample_history[trace_start_cycle - 1 + n + 1]),
                    12'(sample_history[trace_start_cycle - 1 + n])};
        if (word != expected) begin
          mismatches++;
          if (mismatches < 4) begin
            fail($sformatf("raw trace word %0d is %h, expected %h", w, word, expected));
          end
        end
      end
      first_event = 0;
      while (loop_events_cycle[first_event] + 1 < trace_start_cycle) begin
        first_event++;
      end
      for (int b = 1; b < 4; b++) begin
        for (int w = 0; w < 256; w++) begin
          logic [63:0] word;

          read_trace(b, w, 0, data, busy);
          word[31:0] = data;
          read_trace(b, w, 1, data, busy);
          word[63:32] = data;
          if (word != loop_events[first_event + w][64*(b-1) +: 64]) begin
            mismatches++;
            if (mismatches < 4) begin
              fail($sformatf("loop trace %0d word %0d is %h, expected %h", b, w, word,
                             loop_events[first_event + w][64*(b-1) +: 64]));
            end
          end
        end
      end
      check(mismatches == 0, $sformatf("%0d trace words differ", mismatches));
      $display("trace read back: 1024 words, %0d differ", mismatches);
    end

    // start now, then disarm
    write_register(TRACE_CONTROL, 32'h3);
    expect_register(TRACE_CONTROL, 32'h1);
    expect_register(TRACE_STATUS, 32'h1);
    read_trace(2, 5, 1, data, busy);
    check(busy, "trace read not refused during a started capture");
    write_register(TRACE_CONTROL, 32'h0);
    expect_register(TRACE_STATUS, 32'h0);
    read_trace(2, 5, 1, data, busy);
    check(!busy, "trace read refused after disarming");
    chirp_start <= 1'b1;
    @(negedge clk);
    chirp_start <= 1'b0;
    repeat (3) @(negedge clk);
    check(!trace_running, "chirp started a disarmed capture");

    // rails
    write_register(LOOP_GAIN, 32'h0007);
    for (int loop = 0; loop < 3; loop++) begin
      rail(loop, 1'b0);
      rail(loop, 1'b1);
    end
    check(saturated == 0, $sformatf("%0d dithered words saturated", saturated));

    // domain reset returns the defaults
    write_register(LOOP_GAIN, 32'h0a05);
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    expect_register(LOOP_CONTROL, 32'h0);
    expect_register(DITHER0, 32'h0);
    expect_register(DITHER_PERIOD, 32'h8654);
    expect_register(REFERENCE_DELAY, 32'h0);
    expect_register(LOOP_GAIN, 32'h1f1f);
    expect_register(BIAS0 + 16'd1, 32'h8000);
    expect_register(TRACE_CONTROL, 32'h0);
    expect_register(TRACE_STATUS, 32'h0);
    check(bias_word0 == 16'h8000 && bias_word1 == 16'h8000 && bias_word2 == 16'h8000, "bias words after reset");

    $display("%0d cycles, %0d windows checked, %0d strobes, %0d clipped samples", cycle, updates_checked, strobes,
             clipped);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "%0d checks failed", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "timeout");
  end

endmodule
