// Bias controller of the monitor domain: three square-wave dithers on the bias words and three lock-in PI loops.
// A free-running cycle count sets the dither signs and the windows. Each lock-in sums the ADC sample signed by
// its reference taken from the count delayed by the reference delay (loop 2 by the product of the first two),
// and at the end of a window the sum goes through a four-stage PI update whose state is clamped so that the
// dithered word stays inside 0 to 65535.
module lancelet_bias (
  input  logic        clk,
  input  logic        rst,

  // monitor pins
  input  logic [11:0] mon_adc,
  output logic [15:0] bias_word0,
  output logic [15:0] bias_word1,
  output logic [15:0] bias_word2,
  output logic        bias_strobe,

  // loop settings
  input  logic [2:0]  loop_enable,
  input  logic [2:0]  loop_invert,
  input  logic [11:0] dither_amplitude0,
  input  logic [11:0] dither_amplitude1,
  input  logic [11:0] dither_amplitude2,
  input  logic [15:0] dither_period,
  input  logic [7:0]  reference_delay,
  input  logic [4:0]  proportional_shift,
  input  logic [4:0]  integral_shift,

  // BIASi writes
  input  logic [2:0]  bias_write,
  input  logic [15:0] bias_write_data,

  // loop state
  output logic [15:0] bias0,
  output logic [15:0] bias1,
  output logic [15:0] bias2,
  output logic [11:0] sample,
  output logic        loop_word_valid,
  output logic [63:0] loop_word0,
  output logic [63:0] loop_word1,
  output logic [63:0] loop_word2
);

  localparam int COUNT_WIDTH = 14;
  localparam int SUM_WIDTH   = 28;
  localparam int WIDE        = SUM_WIDTH + 2;

  // settings per loop
  logic [2:0][11:0] amplitude;
  logic [2:0][3:0]  period;
  logic [3:0]       window;

  assign amplitude = {dither_amplitude2, dither_amplitude1, dither_amplitude0};
  assign period    = dither_period[11:0];
  assign window    = dither_period[15:12];

  // ADC pin register and cycle count
  logic [11:0]            mon_adc_q;
  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      mon_adc_q <= '0;
      count     <= '0;
    end else begin
      mon_adc_q <= mon_adc;
      count     <= count + 1'b1;
    end
  end

  assign sample = mon_adc_q;

  // dither signs, now and delayed
  logic [COUNT_WIDTH-1:0] delayed_count;
  logic [2:0]             dither_low;
  logic [2:0]             reference_low;

  assign delayed_count = count - COUNT_WIDTH'(reference_delay);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      dither_low[i] = count[period[i] - 4'd1];
    end
    reference_low[0] = delayed_count[period[0] - 4'd1];
    reference_low[1] = delayed_count[period[1] - 4'd1];
    reference_low[2] = reference_low[0] ^ reference_low[1];
  end

  // window end
  logic [COUNT_WIDTH-1:0] window_mask;
  logic                   window_end;

  assign window_mask = COUNT_WIDTH'({COUNT_WIDTH{1'b1}} >> (COUNT_WIDTH - int'(window)));
  assign window_end  = &(count | ~window_mask);

  // lock-in sums
  logic [2:0][SUM_WIDTH-1:0] term;
  logic [2:0][SUM_WIDTH-1:0] total;
  logic [2:0][SUM_WIDTH-1:0] sum;
  logic [2:0][SUM_WIDTH-1:0] error;
  logic                      primed;
  logic                      update0;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      term[i]  = reference_low[i] ? -SUM_WIDTH'(mon_adc_q) : SUM_WIDTH'(mon_adc_q);
      total[i] = sum[i] + term[i];
    end
  end

  // The window that was running when the reset ended lacks its first samples, so it updates nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      primed  <= 1'b0;
      update0 <= 1'b0;
      sum     <= '0;
      error   <= '0;
    end else begin
      update0 <= window_end & primed;
      if (window_end) begin
        primed <= 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        if (window_end) begin
          sum[i]   <= '0;
          error[i] <= loop_invert[i] ? -total[i] : total[i];
        end else begin
          sum[i] <= total[i];
        end
      end
    end
  end

  // PI steps
  function automatic logic [23:0] saturate24(input logic [SUM_WIDTH-1:0] value);
    if ($signed(value) > $signed(SUM_WIDTH'(24'h7fffff))) begin
      return 24'h7fffff;
    end else if ($signed(value) < -$signed(SUM_WIDTH'(24'h800000))) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  logic [2:0][SUM_WIDTH-1:0] integral_step;
  logic [2:0][SUM_WIDTH-1:0] proportional_step;
  logic [2:0][23:0]          error_word1;
  logic [2:0][23:0]          error_word2;
  logic [2:0][23:0]          error_word3;
  logic                      update1;
  logic                      update2;
  logic                      update3;

  always_ff @(posedge clk) begin
    if (rst) begin
      update1           <= 1'b0;
      integral_step     <= '0;
      proportional_step <= '0;
      error_word1       <= '0;
    end else begin
      update1 <= update0;
      if (update0) begin
        for (int i = 0; i < 3; i++) begin
          integral_step[i]     <= $signed(error[i]) >>> integral_shift;
          proportional_step[i] <= $signed(error[i]) >>> proportional_shift;
          error_word1[i]       <= saturate24(error[i]);
        end
      end
    end
  end

  // clamped integrator and bias word
  function automatic logic [23:0] next_state(input logic [23:0] state_now, input logic [SUM_WIDTH-1:0] step,
                                             input logic [11:0] d);
    logic signed [WIDE-1:0] value;
    logic signed [WIDE-1:0] low;
    logic signed [WIDE-1:0] high;

    value = $signed(WIDE'(state_now)) + WIDE'($signed(step));
    low   = $signed(WIDE'({d, 8'h00}));
    high  = $signed(WIDE'({16'hffff - 16'(d), 8'h00}));
    if (value < low) begin
      return low[23:0];
    end else if (value > high) begin
      return high[23:0];
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] next_word(input logic [15:0] state_whole, input logic [SUM_WIDTH-1:0] step,
                                            input logic [11:0] d);
    logic signed [WIDE-1:0] value;
    logic signed [WIDE-1:0] low;
    logic signed [WIDE-1:0] high;

    value = $signed(WIDE'(state_whole)) + WIDE'($signed(step));
    low   = $signed(WIDE'(d));
    high  = $signed(WIDE'(16'hffff - 16'(d)));
    if (value < low) begin
      return low[15:0];
    end else if (value > high) begin
      return high[15:0];
    end
    return value[15:0];
  endfunction

  logic [2:0][23:0] state;
  logic [2:0][15:0] word;

  // A BIASi write in the cycle of an update wins over it.
  always_ff @(posedge clk) begin
    if (rst) begin
      update2     <= 1'b0;
      update3     <= 1'b0;
      state       <= {3{24'h800000}};
      word        <= {3{16'h8000}};
      error_word2 <= '0;
      error_word3 <= '0;
    end else begin
      update2     <= update1;
      update3     <= update2;
      error_word2 <= error_word1;
      error_word3 <= error_word2;
      for (int i = 0; i < 3; i++) begin
        if (bias_write[i]) begin
          state[i] <= {bias_write_data, 8'h00};
          word[i]  <= bias_write_data;
        end else begin
          if (update1 && loop_enable[i]) begin
            state[i] <= next_state(state[i], integral_step[i], amplitude[i]);
          end
          if (update2 && loop_enable[i]) begin
            word[i] <= next_word(state[i][23:8], proportional_step[i], amplitude[i]);
          end
        end
      end
    end
  end

  assign bias0 = word[0];
  assign bias1 = word[1];
  assign bias2 = word[2];

  assign loop_word_valid = update3;
  assign loop_word0      = {error_word3[0], state[0], word[0]};
  assign loop_word1      = {error_word3[1], state[1], word[1]};
  assign loop_word2      = {error_word3[2], state[2], word[2]};

  // dithered words
  // The center is clamped to [d, 65535 - d] again here, because a BIASi or DITHER_AMPLITUDE write can leave
  // a word within d of a rail until the next update.
  function automatic logic [15:0] dithered(input logic [15:0] center, input logic [11:0] d, input logic low);
    logic [15:0] low_limit;
    logic [15:0] high_limit;
    logic [15:0] clamped;

    low_limit  = 16'(d);
    high_limit = 16'hffff - 16'(d);
    clamped    = center;
    if (center < low_limit) begin
      clamped = low_limit;
    end else if (center > high_limit) begin
      clamped = high_limit;
    end
    return low ? clamped - 16'(d) : clamped + 16'(d);
  endfunction

  logic [2:0][15:0] dithered_word;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      dithered_word[i] = dithered(word[i], amplitude[i], dither_low[i]);
    end
  end

  // bias pin registers
  logic [15:0] bias_word0_q;
  logic [15:0] bias_word1_q;
  logic [15:0] bias_word2_q;
  logic        bias_strobe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bias_word0_q  <= 16'h8000;
      bias_word1_q  <= 16'h8000;
      bias_word2_q  <= 16'h8000;
      bias_strobe_q <= 1'b0;
    end else begin
      bias_word0_q  <= dithered_word[0];
      bias_word1_q  <= dithered_word[1];
      bias_word2_q  <= dithered_word[2];
      bias_strobe_q <= (dithered_word[0] != bias_word0_q)
                     | (dithered_word[1] != bias_word1_q)
                     | (dithered_word[2] != bias_word2_q);
    end
  end

  assign bias_word0  = bias_word0_q;
  assign bias_word1  = bias_word1_q;
  assign bias_word2  = bias_word2_q;
  assign bias_strobe = bias_strobe_q;

endmodule
