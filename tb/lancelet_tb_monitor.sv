// Monitor photodiode and ADC model of the modulator, bias output checks
`timescale 1ns/1ps

module lancelet_tb_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] bias0,
  input  logic [15:0] bias1,
  input  logic [15:0] bias2,
  input  logic        strobe,
  input  logic [9:0]  field_i,
  input  logic [9:0]  field_q,
  output logic [11:0] adc
);

  import lancelet_tb_pkg::*;

  typedef enum int {ADC_CONSTANT, ADC_COUNTER, ADC_MODULATOR, ADC_FORCED} adc_mode_t;

  // ADC source
  adc_mode_t mode;
  int        constant_value;
  int        counter_step;
  int        latency;
  real       kappa [3];
  int        null_word [3];
  real       adc_gain;
  real       adc_floor;
  int        force_amplitude [3];

  // Dither phase at the pins, from the free-running count
  int     period_log [3];
  longint phase_offset;

  // Checks
  bit         check_on;
  bit         dither_check;
  int         dither_base [3];
  int         dither_amplitude [3];
  bit         in_reset;
  longint     reset_edge;
  longint     cycle;
  logic [15:0] previous [3];
  int         word_min [3];
  int         word_max [3];

  int history [512];

  initial begin
    adc = 12'd2048;
    mode = ADC_CONSTANT;
    constant_value = 2048;
    counter_step = 1;
    latency = 6;
    adc_gain = 4000.0;
    adc_floor = 64.0;
    for (int i = 0; i < 3; i++) begin
      kappa[i] = 2.0 * PI / 32768.0;
      null_word[i] = 32768;
      force_amplitude[i] = 0;
      period_log[i] = 4 + i;
      dither_base[i] = 32768;
      dither_amplitude[i] = 0;
      previous[i] = 16'h8000;
      word_min[i] = 65536;
      word_max[i] = -1;
    end
    phase_offset = 0;
    check_on = 1'b0;
    dither_check = 1'b0;
    in_reset = 1'b0;
    reset_edge = 0;
    cycle = 0;
    for (int i = 0; i < 512; i++) history[i] = 2048;
  end

  function automatic int word(int i);
    case (i)
      0: return int'(bias0);
      1: return int'(bias1);
      default: return int'(bias2);
    endcase
  endfunction

  // Dither sign of loop i at the pins in cycle n
  function automatic int reference(int i, longint n);
    longint count;
    count = n + phase_offset;
    return (((count >> (period_log[i] - 1)) & 1) == 0) ? 1 : -1;
  endfunction

  // Power at the photodiode for the words now on the pins
  function automatic int modulator_sample();
    real a;
    real b;
    real phi;
    real power;
    real field_a;
    real field_b;
    int x;
    field_a = PI / 2.0 * real'(signed'(field_i)) / 511.0;
    field_b = PI / 2.0 * real'(signed'(field_q)) / 511.0;
    a = $sin(field_a + kappa[0] * real'(word(0) - null_word[0]));
    b = $sin(field_b + kappa[1] * real'(word(1) - null_word[1]));
    phi = PI / 2.0 + kappa[2] * real'(word(2) - null_word[2]);
    power = a * a + b * b + 2.0 * a * b * $cos(phi);
    x = $rtoi(adc_floor + adc_gain * power + 0.5);
    if (x < 0) x = 0;
    if (x > 4095) x = 4095;
    return x;
  endfunction

  // Error of known sign on every loop's lock-in
  function automatic int forced_sample(longint n);
    int x;
    x = 2048;
    x += force_amplitude[0] * reference(0, n);
    x += force_amplitude[1] * reference(1, n);
    x += force_amplitude[2] * reference(0, n) * reference(1, n);
    if (x < 0) x = 0;
    if (x > 4095) x = 4095;
    return x;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_edge = cycle;
      dither_check = 1'b0;
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
    end
  end

  always @(negedge clk) begin
    logic [15:0] now [3];
    bit changed;
    bit settled;
    int x;
    now[0] = bias0;
    now[1] = bias1;
    now[2] = bias2;
    changed = (now[0] != previous[0]) || (now[1] != previous[1]) || (now[2] != previous[2]);
    settled = !(cycle >= reset_edge && cycle <= reset_edge + 2);
    if (check_on && settled) begin
      if ($isunknown({now[0], now[1], now[2], strobe}))
        fail($sformatf("monitor: unknown bias output in cycle %0d", cycle));
      if (in_reset) begin
        if (now[0] != 16'h8000 || now[1] != 16'h8000 || now[2] != 16'h8000 || strobe !== 1'b0)
          fail($sformatf("monitor: in reset the bias words are 0x%04h 0x%04h 0x%04h strobe %b, expected 0x8000 and no strobe",
                         now[0], now[1], now[2], strobe));
      end else if (strobe !== changed) begin
        fail($sformatf("monitor: bias_strobe %b in cycle %0d, bias words 0x%04h 0x%04h 0x%04h after 0x%04h 0x%04h 0x%04h",
                       strobe, cycle, now[0], now[1], now[2], previous[0], previous[1], previous[2]));
      end
    end
    if (dither_check && !in_reset) begin
      for (int i = 0; i < 3; i++) begin
        int expected;
        expected = dither_base[i] + reference(i, cycle) * dither_amplitude[i];
        if (int'(now[i]) != expected)
          fail($sformatf("monitor: bias word %0d is 0x%04h in cycle %0d, expected W 0x%04h %s dither %0d",
                         i, now[i], cycle, dither_base[i], (reference(i, cycle) > 0) ? "plus" : "minus",
                         dither_amplitude[i]));
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (int'(now[i]) < word_min[i]) word_min[i] = int'(now[i]);
      if (int'(now[i]) > word_max[i]) word_max[i] = int'(now[i]);
    end
    previous = now;

    // Sample computed for this cycle's words reaches the pin register after latency cycles
    case (mode)
      ADC_COUNTER: x = int'((cycle * longint'(counter_step)) % 4096);
      ADC_MODULATOR: x = modulator_sample();
      ADC_FORCED: x = forced_sample(cycle);
      default: x = constant_value;
    endcase
    if (mode == ADC_COUNTER || mode == ADC_CONSTANT) begin
      adc = 12'(x);
    end else begin
      history[cycle % 512] = x;
      adc = 12'(history[((cycle - latency + 1) % 512 + 512) % 512]);
    end
  end

  // Locks the bench's dither phase to a falling or rising step of word i (loops disabled)
  task automatic sync_phase(input int i);
    int start_word;
    int end_word;
    int limit;
    longint span;
    @(negedge clk);
    start_word = word(i);
    limit = (1 << period_log[i]) + 8;
    for (int k = 0; k < limit; k++) begin
      @(negedge clk);
      if (word(i) != start_word) break;
    end
    end_word = word(i);
    if (end_word == start_word) fail($sformatf("monitor: bias word %0d never toggled", i));
    span = longint'(1) << period_log[i];
    if (end_word < start_word) phase_offset = (span / 2 - (cycle % span) + span) % span;
    else phase_offset = (span - (cycle % span)) % span;
  endtask

  function automatic void clear_range();
    for (int i = 0; i < 3; i++) begin
      word_min[i] = 65536;
      word_max[i] = -1;
    end
  endfunction

endmodule
