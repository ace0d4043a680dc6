// Chirp sequencer: takes the trigger from its pin register, accepts it at edge 2 when the
// profile is valid and the engine idle, and loads the broadcast registers that the lanes
// read for the whole chirp. It also prepares the arm scales, counts out the busy window,
// delays the start pulse for the marker and runs table accesses between chirps.
module lancelet_sequencer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // trigger pin registers
  input  logic                   trig_start,
  input  logic [2:0]             trig_profile,

  // profiles and arm settings
  input  logic [7:0][39:0]       prof_f0,
  input  logic [7:0][39:0]       prof_p0,
  input  logic [7:0][15:0]       prof_amplitude,
  input  logic [7:0][2:0]        prof_seg_count,
  input  logic [7:0][3:0][39:0]  prof_slope,
  input  logic [7:0][2:0][25:0]  prof_bound,
  input  logic [7:0][25:0]       prof_length,
  input  logic [7:0]             prof_valid,
  input  logic [15:0]            cfg_gain_i,
  input  logic [15:0]            cfg_gain_q,
  input  logic [15:0]            cfg_offset_i,
  input  logic [15:0]            cfg_offset_q,
  input  logic [15:0]            cfg_skew,

  // status
  output logic                   engine_busy,
  output logic                   ignored_busy,
  output logic                   ignored_invalid,
  output logic [15:0]            chirp_count,
  input  logic                   clear_ignored_busy,
  input  logic                   clear_ignored_invalid,

  // table access from the core registers
  input  logic                   tbl_req,
  input  logic                   tbl_req_write,
  input  logic [1:0]             tbl_req_class,
  input  logic [3:0]             tbl_req_lane,
  input  logic [7:0]             tbl_req_index,
  input  logic [31:0]            tbl_req_wdata,
  output logic                   tbl_rsp,
  output logic                   tbl_rsp_busy,
  output logic [31:0]            tbl_rsp_data,

  // lane broadcast
  output logic                   start,
  output logic [39:0]            f0,
  output logic [39:0]            p0,
  output logic [39:0]            slope0,
  output logic [39:0]            slope1,
  output logic [39:0]            slope2,
  output logic [39:0]            slope3,
  output logic [25:0]            bound1,
  output logic [25:0]            bound2,
  output logic [25:0]            bound3,
  output logic [25:0]            length,
  output logic [2:0]             seg_count,
  output logic [15:0]            scale_i,
  output logic [15:0]            scale_q,
  output logic [15:0]            offset_i,
  output logic [15:0]            offset_q,
  output logic [15:0]            skew,
  output logic                   tbl_write,
  output logic                   tbl_read,
  output logic [1:0]             tbl_class,
  output logic [7:0]             tbl_addr,
  output logic [31:0]            tbl_wdata,
  input  logic [LANES-1:0][31:0] tbl_rdata,

  // edge 18 marker, for the mark_start pin register and the monitor's chirp start
  output logic                   mark
);

  // trigger transport, edge 1
  logic       trig_start_t;
  logic [2:0] trig_profile_t;

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_start_t   <= 1'b0;
      trig_profile_t <= '0;
    end else begin
      trig_start_t   <= trig_start;
      trig_profile_t <= trig_profile;
    end
  end

  // acceptance, edge 2
  logic profile_valid;
  logic accept;

  assign profile_valid = prof_valid[trig_profile_t];
  assign accept        = trig_start_t && profile_valid && !engine_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      start           <= 1'b0;
      ignored_busy    <= 1'b0;
      ignored_invalid <= 1'b0;
    end else begin
      start <= accept;

      if (trig_start_t && engine_busy) begin
        ignored_busy <= 1'b1;
      end else if (clear_ignored_busy) begin
        ignored_busy <= 1'b0;
      end

      if (trig_start_t && !profile_valid) begin
        ignored_invalid <= 1'b1;
      end else if (clear_ignored_invalid) begin
        ignored_invalid <= 1'b0;
      end
    end
  end

  // broadcast registers, loaded at acceptance and held through the chirp
  logic [15:0] amplitude;
  logic [15:0] gain_i;
  logic [15:0] gain_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      f0        <= '0;
      p0        <= '0;
      slope0    <= '0;
      slope1    <= '0;
      slope2    <= '0;
      slope3    <= '0;
      bound1    <= '0;
      bound2    <= '0;
      bound3    <= '0;
      length    <= '0;
      seg_count <= '0;
      offset_i  <= '0;
      offset_q  <= '0;
      skew      <= '0;
      amplitude <= '0;
      gain_i    <= '0;
      gain_q    <= '0;
    end else if (accept) begin
      f0        <= prof_f0[trig_profile_t];
      p0        <= prof_p0[trig_profile_t];
      slope0    <= prof_slope[trig_profile_t][0];
      slope1    <= prof_slope[trig_profile_t][1];
      slope2    <= prof_slope[trig_profile_t][2];
      slope3    <= prof_slope[trig_profile_t][3];
      bound1    <= prof_bound[trig_profile_t][0];
      bound2    <= prof_bound[trig_profile_t][1];
      bound3    <= prof_bound[trig_profile_t][2];
      length    <= prof_length[trig_profile_t];
      seg_count <= prof_seg_count[trig_profile_t];
      offset_i  <= cfg_offset_i;
      offset_q  <= cfg_offset_q;
      skew      <= cfg_skew;
      amplitude <= prof_amplitude[trig_profile_t];
      gain_i    <= cfg_gain_i;
      gain_q    <= cfg_gain_q;
    end
  end

  // arm scales K = (A G) >> 16 over edges 3 to 5, from the held broadcast values
  logic [3:0][19:0] part_i;
  logic [3:0][19:0] part_q;
  logic [23:0]      half_lo_i;
  logic [23:0]      half_hi_i;
  logic [23:0]      half_lo_q;
  logic [23:0]      half_hi_q;
  logic [15:0]      product_i;
  logic [15:0]      product_q;

  assign product_i = 16'((32'(half_lo_i) + {half_hi_i, 8'd0}) >> 16);
  assign product_q = 16'((32'(half_lo_q) + {half_hi_q, 8'd0}) >> 16);

  always_ff @(posedge clk) begin
    if (rst) begin
      part_i    <= '0;
      part_q    <= '0;
      half_lo_i <= '0;
      half_hi_i <= '0;
      half_lo_q <= '0;
      half_hi_q <= '0;
      scale_i   <= '0;
      scale_q   <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        part_i[n] <= 20'(amplitude) * 20'(gain_i[4*n +: 4]);
        part_q[n] <= 20'(amplitude) * 20'(gain_q[4*n +: 4]);
      end
      half_lo_i <= 24'(part_i[0]) + {part_i[1], 4'd0};
      half_hi_i <= 24'(part_i[2]) + {part_i[3], 4'd0};
      half_lo_q <= 24'(part_q[0]) + {part_q[1], 4'd0};
      half_hi_q <= 24'(part_q[2]) + {part_q[3], 4'd0};
      scale_i   <= product_i;
      scale_q   <= product_q;
    end
  end

  // busy window: set at edge 2, cleared at edge C + 14, with C = ceil(length / LANES)
  localparam int BUSY_BITS = $clog2((1 << 26) / LANES + 12);

  logic [BUSY_BITS-1:0] busy_load;
  logic [BUSY_BITS-1:0] busy_count;

  assign busy_load = BUSY_BITS'((27'(length) + 27'(12 * LANES - 1)) / 27'(LANES));

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      busy_count  <= '0;
      chirp_count <= '0;
    end else begin
      if (start) begin
        busy_count  <= busy_load;
        chirp_count <= chirp_count + 16'd1;
      end else if (engine_busy) begin
        busy_count <= busy_count - BUSY_BITS'(1);
      end

      if (accept) begin
        engine_busy <= 1'b1;
      end else if (!start && busy_count == BUSY_BITS'(1)) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // marker delay, edges 3 to 18
  logic [15:0] mark_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_line <= '0;
    end else begin
      mark_line <= {mark_line[14:0], start};
    end
  end

  assign mark = mark_line[15];

  // table access: a trigger at the sequencer in the same cycle wins
  logic       tbl_grant;
  logic       tbl_bad;
  logic [4:0] tbl_pending;
  logic [3:0] tbl_lane;

  assign tbl_bad   = tbl_req_write && (tbl_req_class == 2'd3 || tbl_req_lane != 4'd0);
  assign tbl_grant = tbl_req && !trig_start_t && !engine_busy && !tbl_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_write    <= 1'b0;
      tbl_read     <= 1'b0;
      tbl_class    <= '0;
      tbl_addr     <= '0;
      tbl_wdata    <= '0;
      tbl_lane     <= '0;
      tbl_pending  <= '0;
      tbl_rsp      <= 1'b0;
      tbl_rsp_busy <= 1'b0;
      tbl_rsp_data <= '0;
    end else begin
      tbl_write   <= tbl_grant && tbl_req_write;
      tbl_read    <= tbl_grant && !tbl_req_write;
      tbl_pending <= {tbl_pending[3:0], tbl_grant};
      if (tbl_grant) begin
        tbl_class <= tbl_req_class;
        tbl_addr  <= tbl_req_index;
        tbl_wdata <= tbl_req_wdata;
        tbl_lane  <= tbl_req_lane;
      end

      // Lanes sample the access one edge after the grant and hold read data
      // three edges later, so every result is taken five edges after the grant.
      tbl_rsp      <= (tbl_req && !tbl_grant) || tbl_pending[4];
      tbl_rsp_busy <= tbl_req && !tbl_grant;
      tbl_rsp_data <= '0;
      for (int k = 0; k < LANES; k++) begin
        if (tbl_pending[4] && tbl_lane == 4'(k)) begin
          tbl_rsp_data <= tbl_rdata[k];
        end
      end
    end
  end

endmodule
