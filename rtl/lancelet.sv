// Lancelet-DDS top: pin registers, reset synchronizers, the lanes, the core control,
// the two ring links, the ring interface and the monitor units, in one flat level.
module lancelet #(
  parameter int         LANES   = 4,
  parameter logic [3:0] RING_ID = 4'd1
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                trig_start,
  input  logic [2:0]          trig_profile,
  output logic                mark_start,
  output logic [10*LANES-1:0] dac_i,
  output logic [10*LANES-1:0] dac_q,
  input  logic                clk_mon,
  input  logic                rst_mon_n,
  input  logic [11:0]         mon_adc,
  output logic [15:0]         bias_word0,
  output logic [15:0]         bias_word1,
  output logic [15:0]         bias_word2,
  output logic                bias_strobe,
  input  logic                clk_ring,
  input  logic                rst_ring_n,
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_frame,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_frame,
  input  logic                scan_en,
  // Scan inputs stay open until the chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  assign scan_out = '0;

  // reset synchronizers
  logic rst_core;
  logic rst_mon;
  logic rst_ring;

  lancelet_reset_sync #(.STAGES(3)) u_rst_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (rst_core)
  );

  lancelet_reset_sync #(.STAGES(2)) u_rst_mon (
    .clk       (clk_mon),
    .rst_n_pin (rst_mon_n),
    .rst       (rst_mon)
  );

  lancelet_reset_sync #(.STAGES(2)) u_rst_ring (
    .clk       (clk_ring),
    .rst_n_pin (rst_ring_n),
    .rst       (rst_ring)
  );

  // trigger pin registers, edge 0
  logic       trig_start_q;
  logic [2:0] trig_profile_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      trig_start_q   <= 1'b0;
      trig_profile_q <= '0;
    end else begin
      trig_start_q   <= trig_start;
      trig_profile_q <= trig_profile;
    end
  end

  // core link
  logic        core_req_valid;
  logic [2:0]  core_req_kind;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_data;
  logic        core_req_tag;
  logic        core_req_pop;
  logic        core_rsp_push;
  logic        core_rsp_busy;
  logic [31:0] core_rsp_data;
  logic        core_rsp_tag;
  logic        core_rsp_ready;
  logic        core_link_ready;

  // core registers to sequencer
  logic [7:0][39:0]      prof_f0;
  logic [7:0][39:0]      prof_p0;
  logic [7:0][15:0]      prof_amplitude;
  logic [7:0][2:0]       prof_seg_count;
  logic [7:0][3:0][39:0] prof_slope;
  logic [7:0][2:0][25:0] prof_bound;
  logic [7:0][25:0]      prof_length;
  logic [7:0]            prof_valid;
  logic [15:0]           cfg_gain_i;
  logic [15:0]           cfg_gain_q;
  logic [15:0]           cfg_offset_i;
  logic [15:0]           cfg_offset_q;
  logic [15:0]           cfg_skew;
  logic                  engine_busy;
  logic                  ignored_busy;
  logic                  ignored_invalid;
  logic [15:0]           chirp_count;
  logic                  clear_ignored_busy;
  logic                  clear_ignored_invalid;
  logic                  tbl_req;
  logic                  tbl_req_write;
  logic [1:0]            tbl_req_class;
  logic [3:0]            tbl_req_lane;
  logic [7:0]            tbl_req_index;
  logic [31:0]           tbl_req_wdata;
  logic                  tbl_rsp;
  logic                  tbl_rsp_busy;
  logic [31:0]           tbl_rsp_data;

  lancelet_core_regs u_core_regs (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .far_req_valid         (core_req_valid),
    .far_req_kind          (core_req_kind),
    .far_req_addr          (core_req_addr),
    .far_req_data          (core_req_data),
    .far_req_tag           (core_req_tag),
    .far_req_pop           (core_req_pop),
    .far_rsp_push          (core_rsp_push),
    .far_rsp_busy          (core_rsp_busy),
    .far_rsp_data          (core_rsp_data),
    .far_rsp_tag           (core_rsp_tag),
    .far_rsp_ready         (core_rsp_ready),
    .far_link_ready        (core_link_ready),
    .prof_f0               (prof_f0),
    .prof_p0               (prof_p0),
    .prof_amplitude        (prof_amplitude),
    .prof_seg_count        (prof_seg_count),
    .prof_slope            (prof_slope),
    .prof_bound            (prof_bound),
    .prof_length           (prof_length),
    .prof_valid            (prof_valid),
    .cfg_gain_i            (cfg_gain_i),
    .cfg_gain_q            (cfg_gain_q),
    .cfg_offset_i          (cfg_offset_i),
    .cfg_offset_q          (cfg_offset_q),
    .cfg_skew              (cfg_skew),
    .engine_busy           (engine_busy),
    .ignored_busy          (ignored_busy),
    .ignored_invalid       (ignored_invalid),
    .chirp_count           (chirp_count),
    .clear_ignored_busy    (clear_ignored_busy),
    .clear_ignored_invalid (clear_ignored_invalid),
    .tbl_req               (tbl_req),
    .tbl_req_write         (tbl_req_write),
    .tbl_req_class         (tbl_req_class),
    .tbl_req_lane          (tbl_req_lane),
    .tbl_req_index         (tbl_req_index),
    .tbl_req_wdata         (tbl_req_wdata),
    .tbl_rsp               (tbl_rsp),
    .tbl_rsp_busy          (tbl_rsp_busy),
    .tbl_rsp_data          (tbl_rsp_data)
  );

  // sequencer and lane broadcast
  logic                   lane_start;
  logic [39:0]            lane_f0;
  logic [39:0]            lane_p0;
  logic [39:0]            lane_slope0;
  logic [39:0]            lane_slope1;
  logic [39:0]            lane_slope2;
  logic [39:0]            lane_slope3;
  logic [25:0]            lane_bound1;
  logic [25:0]            lane_bound2;
  logic [25:0]            lane_bound3;
  logic [25:0]            lane_length;
  logic [2:0]             lane_seg_count;
  logic [15:0]            lane_scale_i;
  logic [15:0]            lane_scale_q;
  logic [15:0]            lane_offset_i;
  logic [15:0]            lane_offset_q;
  logic [15:0]            lane_skew;
  logic                   lane_tbl_write;
  logic                   lane_tbl_read;
  logic [1:0]             lane_tbl_class;
  logic [7:0]             lane_tbl_addr;
  logic [31:0]            lane_tbl_wdata;
  logic [LANES-1:0][31:0] lane_tbl_rdata;
  logic                   mark;

  lancelet_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .trig_start            (trig_start_q),
    .trig_profile          (trig_profile_q),
    .prof_f0               (prof_f0),
    .prof_p0               (prof_p0),
    .prof_amplitude        (prof_amplitude),
    .prof_seg_count        (prof_seg_count),
    .prof_slope            (prof_slope),
    .prof_bound            (prof_bound),
    .prof_length           (prof_length),
    .prof_valid            (prof_valid),
    .cfg_gain_i            (cfg_gain_i),
    .cfg_gain_q            (cfg_gain_q),
    .cfg_offset_i          (cfg_offset_i),
    .cfg_offset_q          (cfg_offset_q),
    .cfg_skew              (cfg_skew),
    .engine_busy           (engine_busy),
    .ignored_busy          (ignored_busy),
    .ignored_invalid       (ignored_invalid),
    .chirp_count           (chirp_count),
    .clear_ignored_busy    (clear_ignored_busy),
    .clear_ignored_invalid (clear_ignored_invalid),
    .tbl_req               (tbl_req),
    .tbl_req_write         (tbl_req_write),
    .tbl_req_class         (tbl_req_class),
    .tbl_req_lane          (tbl_req_lane),
    .tbl_req_index         (tbl_req_index),
    .tbl_req_wdata         (tbl_req_wdata),
    .tbl_rsp               (tbl_rsp),
    .tbl_rsp_busy          (tbl_rsp_busy),
    .tbl_rsp_data          (tbl_rsp_data),
    .start                 (lane_start),
    .f0                    (lane_f0),
    .p0                    (lane_p0),
    .slope0                (lane_slope0),
    .slope1                (lane_slope1),
    .slope2                (lane_slope2),
    .slope3                (lane_slope3),
    .bound1                (lane_bound1),
    .bound2                (lane_bound2),
    .bound3                (lane_bound3),
    .length                (lane_length),
    .seg_count             (lane_seg_count),
    .scale_i               (lane_scale_i),
    .scale_q               (lane_scale_q),
    .offset_i              (lane_offset_i),
    .offset_q              (lane_offset_q),
    .skew                  (lane_skew),
    .tbl_write             (lane_tbl_write),
    .tbl_read              (lane_tbl_read),
    .tbl_class             (lane_tbl_class),
    .tbl_addr              (lane_tbl_addr),
    .tbl_wdata             (lane_tbl_wdata),
    .tbl_rdata             (lane_tbl_rdata),
    .mark                  (mark)
  );

  // lanes
  logic [10*LANES-1:0] code_i;
  logic [10*LANES-1:0] code_q;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    lancelet_lane #(.LANES(LANES), .LANE(k)) u_lane (
      .clk       (clk_core),
      .rst       (rst_core),
      .scan_en   (scan_en),
      .start     (lane_start),
      .f0        (lane_f0),
      .p0        (lane_p0),
      .slope0    (lane_slope0),
      .slope1    (lane_slope1),
      .slope2    (lane_slope2),
      .slope3    (lane_slope3),
      .bound1    (lane_bound1),
      .bound2    (lane_bound2),
      .bound3    (lane_bound3),
      .length    (lane_length),
      .seg_count (lane_seg_count),
      .scale_i   (lane_scale_i),
      .scale_q   (lane_scale_q),
      .offset_i  (lane_offset_i),
      .offset_q  (lane_offset_q),
      .skew      (lane_skew),
      .tbl_write (lane_tbl_write),
      .tbl_read  (lane_tbl_read),
      .tbl_class (lane_tbl_class),
      .tbl_addr  (lane_tbl_addr),
      .tbl_wdata (lane_tbl_wdata),
      .tbl_rdata (lane_tbl_rdata[k]),
      .code_i    (code_i[10*k +: 10]),
      .code_q    (code_q[10*k +: 10])
    );
  end

  // DAC and marker pin registers, edge 19
  logic [10*LANES-1:0] dac_i_q;
  logic [10*LANES-1:0] dac_q_q;
  logic                mark_start_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      dac_i_q      <= '0;
      dac_q_q      <= '0;
      mark_start_q <= 1'b0;
    end else begin
      dac_i_q      <= code_i;
      dac_q_q      <= code_q;
      mark_start_q <= mark;
    end
  end

  assign dac_i      = dac_i_q;
  assign dac_q      = dac_q_q;
  assign mark_start = mark_start_q;

  // ring and links
  logic        ring_core_push;
  logic [2:0]  ring_core_kind;
  logic [15:0] ring_core_addr;
  logic [31:0] ring_core_data;
  logic        ring_core_tag;
  logic        ring_core_full;
  logic        ring_core_rsp_valid;
  logic        ring_core_rsp_busy;
  logic [31:0] ring_core_rsp_data;
  logic        ring_core_rsp_tag;
  logic        ring_core_rsp_pop;
  logic        ring_core_ready;
  logic        ring_core_was_reset;
  logic        ring_core_in_reset;

  logic        ring_mon_push;
  logic [2:0]  ring_mon_kind;
  logic [15:0] ring_mon_addr;
  logic [31:0] ring_mon_data;
  logic        ring_mon_tag;
  logic        ring_mon_full;
  logic        ring_mon_rsp_valid;
  logic        ring_mon_rsp_busy;
  logic [31:0] ring_mon_rsp_data;
  logic        ring_mon_rsp_tag;
  logic        ring_mon_rsp_pop;
  logic        ring_mon_ready;
  logic        ring_mon_was_reset;
  logic        ring_mon_in_reset;

  lancelet_ring #(
    .RING_ID (RING_ID),
    .LANES   (LANES)
  ) u_ring (
    .clk                 (clk_ring),
    .rst                 (rst_ring),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .core_req_push       (ring_core_push),
    .core_req_kind       (ring_core_kind),
    .core_req_addr       (ring_core_addr),
    .core_req_data       (ring_core_data),
    .core_req_tag        (ring_core_tag),
    .core_req_full       (ring_core_full),
    .core_rsp_valid      (ring_core_rsp_valid),
    .core_rsp_busy       (ring_core_rsp_busy),
    .core_rsp_data       (ring_core_rsp_data),
    .core_rsp_tag        (ring_core_rsp_tag),
    .core_rsp_pop        (ring_core_rsp_pop),
    .core_link_ready     (ring_core_ready),
    .core_link_was_reset (ring_core_was_reset),
    .core_in_reset       (ring_core_in_reset),
    .mon_req_push        (ring_mon_push),
    .mon_req_kind        (ring_mon_kind),
    .mon_req_addr        (ring_mon_addr),
    .mon_req_data        (ring_mon_data),
    .mon_req_tag         (ring_mon_tag),
    .mon_req_full        (ring_mon_full),
    .mon_rsp_valid       (ring_mon_rsp_valid),
    .mon_rsp_busy        (ring_mon_rsp_busy),
    .mon_rsp_data        (ring_mon_rsp_data),
    .mon_rsp_tag         (ring_mon_rsp_tag),
    .mon_rsp_pop         (ring_mon_rsp_pop),
    .mon_link_ready      (ring_mon_ready),
    .mon_link_was_reset  (ring_mon_was_reset),
    .mon_in_reset        (ring_mon_in_reset)
  );

  lancelet_link #(.FAR_STAGES(3)) u_link_core (
    .ring_clk            (clk_ring),
    .ring_rst            (rst_ring),
    .ring_req_push       (ring_core_push),
    .ring_req_kind       (ring_core_kind),
    .ring_req_addr       (ring_core_addr),
    .ring_req_data       (ring_core_data),
    .ring_req_tag        (ring_core_tag),
    .ring_req_full       (ring_core_full),
    .ring_rsp_valid      (ring_core_rsp_valid),
    .ring_rsp_busy       (ring_core_rsp_busy),
    .ring_rsp_data       (ring_core_rsp_data),
    .ring_rsp_tag        (ring_core_rsp_tag),
    .ring_rsp_pop        (ring_core_rsp_pop),
    .ring_link_ready     (ring_core_ready),
    .ring_link_was_reset (ring_core_was_reset),
    .ring_far_in_reset   (ring_core_in_reset),
    .far_clk             (clk_core),
    .far_rst             (rst_core),
    .far_req_valid       (core_req_valid),
    .far_req_kind        (core_req_kind),
    .far_req_addr        (core_req_addr),
    .far_req_data        (core_req_data),
    .far_req_tag         (core_req_tag),
    .far_req_pop         (core_req_pop),
    .far_rsp_push        (core_rsp_push),
    .far_rsp_busy        (core_rsp_busy),
    .far_rsp_data        (core_rsp_data),
    .far_rsp_tag         (core_rsp_tag),
    .far_rsp_ready       (core_rsp_ready),
    .far_link_ready      (core_link_ready)
  );

  // monitor link
  logic        mon_req_valid;
  logic [2:0]  mon_req_kind;
  logic [15:0] mon_req_addr;
  logic [31:0] mon_req_data;
  logic        mon_req_tag;
  logic        mon_req_pop;
  logic        mon_rsp_push;
  logic        mon_rsp_busy;
  logic [31:0] mon_rsp_data;
  logic        mon_rsp_tag;
  logic        mon_rsp_ready;
  logic        mon_link_ready;

  lancelet_link #(.FAR_STAGES(2)) u_link_mon (
    .ring_clk            (clk_ring),
    .ring_rst            (rst_ring),
    .ring_req_push       (ring_mon_push),
    .ring_req_kind       (ring_mon_kind),
    .ring_req_addr       (ring_mon_addr),
    .ring_req_data       (ring_mon_data),
    .ring_req_tag        (ring_mon_tag),
    .ring_req_full       (ring_mon_full),
    .ring_rsp_valid      (ring_mon_rsp_valid),
    .ring_rsp_busy       (ring_mon_rsp_busy),
    .ring_rsp_data       (ring_mon_rsp_data),
    .ring_rsp_tag        (ring_mon_rsp_tag),
    .ring_rsp_pop        (ring_mon_rsp_pop),
    .ring_link_ready     (ring_mon_ready),
    .ring_link_was_reset (ring_mon_was_reset),
    .ring_far_in_reset   (ring_mon_in_reset),
    .far_clk             (clk_mon),
    .far_rst             (rst_mon),
    .far_req_valid       (mon_req_valid),
    .far_req_kind        (mon_req_kind),
    .far_req_addr        (mon_req_addr),
    .far_req_data        (mon_req_data),
    .far_req_tag         (mon_req_tag),
    .far_req_pop         (mon_req_pop),
    .far_rsp_push        (mon_rsp_push),
    .far_rsp_busy        (mon_rsp_busy),
    .far_rsp_data        (mon_rsp_data),
    .far_rsp_tag         (mon_rsp_tag),
    .far_rsp_ready       (mon_rsp_ready),
    .far_link_ready      (mon_link_ready)
  );

  // chirp start into the monitor domain
  logic chirp_start_mon;

  lancelet_toggle_sync #(.DST_STAGES(2)) u_chirp_sync (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_pulse (mark),
    .dst_clk   (clk_mon),
    .dst_rst   (rst_mon),
    .dst_pulse (chirp_start_mon)
  );

  // monitor registers, bias controller and trace buffers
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
  logic [11:0] mon_sample;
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
    .clk                  (clk_mon),
    .rst                  (rst_mon),
    .scan_en              (scan_en),
    .far_req_valid        (mon_req_valid),
    .far_req_kind         (mon_req_kind),
    .far_req_addr         (mon_req_addr),
    .far_req_data         (mon_req_data),
    .far_req_tag          (mon_req_tag),
    .far_req_pop          (mon_req_pop),
    .far_rsp_push         (mon_rsp_push),
    .far_rsp_busy         (mon_rsp_busy),
    .far_rsp_data         (mon_rsp_data),
    .far_rsp_tag          (mon_rsp_tag),
    .far_rsp_ready        (mon_rsp_ready),
    .far_link_ready       (mon_link_ready),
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
    .clk                (clk_mon),
    .rst                (rst_mon),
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
    .sample             (mon_sample),
    .loop_word_valid    (loop_word_valid),
    .loop_word0         (loop_word0),
    .loop_word1         (loop_word1),
    .loop_word2         (loop_word2)
  );

  lancelet_trace u_trace (
    .clk             (clk_mon),
    .rst             (rst_mon),
    .scan_en         (scan_en),
    .control_write   (trace_control_write),
    .control_data    (trace_control_data),
    .armed           (trace_armed),
    .start_on_chirp  (trace_start_on_chirp),
    .chirp_start     (chirp_start_mon),
    .sample          (mon_sample),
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

endmodule
