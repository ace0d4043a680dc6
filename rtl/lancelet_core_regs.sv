// Profile, gain and status registers of the core domain, and the far end of the ring-to-core link.
// We pop one request at a time and walk it through a fixed pipeline: decode and profile select,
// read or merge, then two stages that rebuild the profile's cumulative bounds and valid bit,
// so a profile write and its derived values commit at the same edge.
// Table accesses go to the sequencer, which answers done or busy.
module lancelet_core_regs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // link far side
  input  logic                  far_req_valid,
  input  logic [2:0]            far_req_kind,
  input  logic [15:0]           far_req_addr,
  input  logic [31:0]           far_req_data,
  input  logic                  far_req_tag,
  output logic                  far_req_pop,
  output logic                  far_rsp_push,
  output logic                  far_rsp_busy,
  output logic [31:0]           far_rsp_data,
  output logic                  far_rsp_tag,
  input  logic                  far_rsp_ready,
  input  logic                  far_link_ready,

  // profiles to the sequencer
  output logic [7:0][39:0]      prof_f0,
  output logic [7:0][39:0]      prof_p0,
  output logic [7:0][15:0]      prof_amplitude,
  output logic [7:0][2:0]       prof_seg_count,
  output logic [7:0][3:0][39:0] prof_slope,
  output logic [7:0][2:0][25:0] prof_bound,
  output logic [7:0][25:0]      prof_length,
  output logic [7:0]            prof_valid,

  // arm settings
  output logic [15:0]           cfg_gain_i,
  output logic [15:0]           cfg_gain_q,
  output logic [15:0]           cfg_offset_i,
  output logic [15:0]           cfg_offset_q,
  output logic [15:0]           cfg_skew,

  // status from the sequencer
  input  logic                  engine_busy,
  input  logic                  ignored_busy,
  input  logic                  ignored_invalid,
  input  logic [15:0]           chirp_count,
  output logic                  clear_ignored_busy,
  output logic                  clear_ignored_invalid,

  // table access through the sequencer
  output logic                  tbl_req,
  output logic                  tbl_req_write,
  output logic [1:0]            tbl_req_class,
  output logic [3:0]            tbl_req_lane,
  output logic [7:0]            tbl_req_index,
  output logic [31:0]           tbl_req_wdata,
  input  logic                  tbl_rsp,
  input  logic                  tbl_rsp_busy,
  input  logic [31:0]           tbl_rsp_data
);

  localparam logic [2:0] KIND_WRITE       = 3'd0;
  localparam logic [2:0] KIND_READ        = 3'd1;
  localparam logic [2:0] KIND_TABLE_WRITE = 3'd2;
  localparam logic [2:0] KIND_TABLE_READ  = 3'd3;

  // request in service
  logic        active;
  logic        tail;
  logic        killed;
  logic [4:0]  stage;
  logic [2:0]  cmd_kind;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_tag;
  logic        start_op;
  logic        tbl_wait;

  assign start_op = far_req_valid && far_link_ready && far_rsp_ready && !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      tail        <= 1'b0;
      killed      <= 1'b0;
      stage       <= '0;
      far_req_pop <= 1'b0;
      cmd_kind    <= '0;
      cmd_addr    <= '0;
      cmd_data    <= '0;
      cmd_tag     <= 1'b0;
    end else begin
      far_req_pop <= start_op;
      stage       <= {stage[3:0], start_op};

      if (start_op) begin
        cmd_kind <= far_req_kind;
        cmd_addr <= far_req_addr;
        cmd_data <= far_req_data;
        cmd_tag  <= far_req_tag;
      end

      // A link reset during the request cancels its response, because the
      // link clears while we work and a late push would be taken as new.
      if (start_op) begin
        killed <= 1'b0;
      end else if (!far_link_ready && active) begin
        killed <= 1'b1;
      end

      if (start_op) begin
        active <= 1'b1;
      end else if ((stage[4] || tail) && !(tbl_wait && !tbl_rsp)) begin
        active <= 1'b0;
      end
      tail <= (stage[4] || tail) && tbl_wait && !tbl_rsp;
    end
  end

  // decode
  logic       dec_write;
  logic       dec_read;
  logic       dec_profile;
  logic [2:0] dec_index;
  logic [4:0] dec_offset;
  logic       dec_global;
  logic [2:0] dec_select;
  logic       dec_table;
  logic       dec_table_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_write       <= 1'b0;
      dec_read        <= 1'b0;
      dec_profile     <= 1'b0;
      dec_index       <= '0;
      dec_offset      <= '0;
      dec_global      <= 1'b0;
      dec_select      <= '0;
      dec_table       <= 1'b0;
      dec_table_write <= 1'b0;
    end else if (stage[0]) begin
      dec_write       <= cmd_kind == KIND_WRITE;
      dec_read        <= cmd_kind == KIND_READ;
      dec_profile     <= cmd_addr[15:8] == 8'h10;
      dec_index       <= cmd_addr[7:5];
      dec_offset      <= cmd_addr[4:0];
      dec_global      <= cmd_addr[15:3] == 13'h0220;
      dec_select      <= cmd_addr[2:0];
      dec_table       <= cmd_addr[15:14] == 2'b01
                         && (cmd_kind == KIND_READ || cmd_kind == KIND_TABLE_WRITE || cmd_kind == KIND_TABLE_READ);
      dec_table_write <= cmd_kind == KIND_TABLE_WRITE;
    end
  end

  // profile storage, one gated bank per profile
  logic [7:0]       bank_write;
  logic             we_f0_lo;
  logic             we_f0_hi;
  logic             we_p0_lo;
  logic             we_p0_hi;
  logic             we_amplitude;
  logic             we_seg_count;
  logic [3:0]       we_slope_lo;
  logic [3:0]       we_slope_hi;
  logic [3:0]       we_length;
  logic [2:0][25:0] new_bound;
  logic [25:0]      new_length;
  logic             new_valid;

  logic [7:0][3:0][23:0] seg_length;

  for (genvar p = 0; p < 8; p++) begin : gen_profile
    logic             bank_clk;
    logic [39:0]      f0;
    logic [39:0]      p0;
    logic [15:0]      amplitude;
    logic [2:0]       seg_count;
    logic [3:0][39:0] slope;
    logic [3:0][23:0] length;
    logic [2:0][25:0] bound;
    logic [25:0]      total;
    logic             valid;

    lancelet_clock_gate u_cg_profile (
      .clk         (clk),
      .enable      (bank_write[p] | rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        f0        <= '0;
        p0        <= '0;
        amplitude <= '0;
        seg_count <= '0;
        slope     <= '0;
        length    <= '0;
        bound     <= '0;
        total     <= '0;
        valid     <= 1'b0;
      end else begin
        if (we_f0_lo) begin
          f0[31:0] <= cmd_data;
        end
        if (we_f0_hi) begin
          f0[39:32] <= cmd_data[7:0];
        end
        if (we_p0_lo) begin
          p0[31:0] <= cmd_data;
        end
        if (we_p0_hi) begin
          p0[39:32] <= cmd_data[7:0];
        end
        if (we_amplitude) begin
          amplitude <= cmd_data[15:0];
        end
        if (we_seg_count) begin
          seg_count <= cmd_data[2:0];
        end
        for (int j = 0; j < 4; j++) begin
          if (we_slope_lo[j]) begin
            slope[j][31:0] <= cmd_data;
          end
          if (we_slope_hi[j]) begin
            slope[j][39:32] <= cmd_data[7:0];
          end
          if (we_length[j]) begin
            length[j] <= cmd_data[23:0];
          end
        end
        bound <= new_bound;
        total <= new_length;
        valid <= new_valid;
      end
    end

    assign prof_f0[p]        = f0;
    assign prof_p0[p]        = p0;
    assign prof_amplitude[p] = amplitude;
    assign prof_seg_count[p] = seg_count;
    assign prof_slope[p]     = slope;
    assign seg_length[p]     = length;
    assign prof_bound[p]     = bound;
    assign prof_length[p]    = total;
    assign prof_valid[p]     = valid;
  end

  // arm settings bank
  logic       global_write;
  logic [4:0] we_global;
  logic       global_clk;

  lancelet_clock_gate u_cg_global (
    .clk         (clk),
    .enable      (global_write | rst),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (rst) begin
      cfg_gain_i   <= 16'h8000;
      cfg_gain_q   <= 16'h8000;
      cfg_offset_i <= '0;
      cfg_offset_q <= '0;
      cfg_skew     <= '0;
    end else begin
      if (we_global[0]) begin
        cfg_gain_i <= cmd_data[15:0];
      end
      if (we_global[1]) begin
        cfg_gain_q <= cmd_data[15:0];
      end
      if (we_global[2]) begin
        cfg_offset_i <= cmd_data[15:0];
      end
      if (we_global[3]) begin
        cfg_offset_q <= cmd_data[15:0];
      end
      if (we_global[4]) begin
        cfg_skew <= cmd_data[15:0];
      end
    end
  end

  // selected profile
  logic [39:0]      sel_f0;
  logic [39:0]      sel_p0;
  logic [15:0]      sel_amplitude;
  logic [2:0]       sel_seg_count;
  logic [3:0][39:0] sel_slope;
  logic [3:0][23:0] sel_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_f0        <= '0;
      sel_p0        <= '0;
      sel_amplitude <= '0;
      sel_seg_count <= '0;
      sel_slope     <= '0;
      sel_length    <= '0;
    end else if (stage[0]) begin
      sel_f0        <= prof_f0[cmd_addr[7:5]];
      sel_p0        <= prof_p0[cmd_addr[7:5]];
      sel_amplitude <= prof_amplitude[cmd_addr[7:5]];
      sel_seg_count <= prof_seg_count[cmd_addr[7:5]];
      sel_slope     <= prof_slope[cmd_addr[7:5]];
      sel_length    <= seg_length[cmd_addr[7:5]];
    end
  end

  // read word
  logic [31:0] profile_word;
  logic [31:0] global_word;
  logic [31:0] read_word;

  always_comb begin
    profile_word = '0;
    case (dec_offset)
      5'h00: profile_word = sel_f0[31:0];
      5'h01: profile_word = {24'd0, sel_f0[39:32]};
      5'h02: profile_word = sel_p0[31:0];
      5'h03: profile_word = {24'd0, sel_p0[39:32]};
      5'h04: profile_word = {16'd0, sel_amplitude};
      5'h05: profile_word = {29'd0, sel_seg_count};
      5'h08, 5'h0C, 5'h10, 5'h14: profile_word = sel_slope[dec_offset[3:2] - 2'd2][31:0];
      5'h09, 5'h0D, 5'h11, 5'h15: profile_word = {24'd0, sel_slope[dec_offset[3:2] - 2'd2][39:32]};
      5'h0A, 5'h0E, 5'h12, 5'h16: profile_word = {8'd0, sel_length[dec_offset[3:2] - 2'd2]};
      default: profile_word = '0;
    endcase

    global_word = '0;
    case (dec_select)
      3'd0: global_word = {16'd0, cfg_gain_i};
      3'd1: global_word = {16'd0, cfg_gain_q};
      3'd2: global_word = {16'd0, cfg_offset_i};
      3'd3: global_word = {16'd0, cfg_offset_q};
      3'd4: global_word = {16'd0, cfg_skew};
      3'd5: global_word = {29'd0, ignored_invalid, ignored_busy, engine_busy};
      3'd6: global_word = {16'd0, chirp_count};
      default: global_word = '0;
    endcase

    read_word = '0;
    if (dec_profile) begin
      read_word = profile_word;
    end else if (dec_global) begin
      read_word = global_word;
    end
  end

  // merged lengths and count for the derived values
  logic [3:0][23:0] work_length;
  logic [2:0]       work_seg_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_length    <= '0;
      work_seg_count <= '0;
    end else if (stage[1]) begin
      work_seg_count <= sel_seg_count;
      if (dec_write && dec_profile && dec_offset == 5'h05) begin
        work_seg_count <= cmd_data[2:0];
      end
      for (int j = 0; j < 4; j++) begin
        work_length[j] <= sel_length[j];
        if (dec_write && dec_profile && dec_offset == 5'(4 * j + 10)) begin
          work_length[j] <= cmd_data[23:0];
        end
      end
    end
  end

  // partial sums and length checks
  logic [24:0] sum_01;
  logic [24:0] sum_23;
  logic [23:0] part_0;
  logic [23:0] part_2;
  logic [3:0]  length_ok;
  logic [2:0]  part_seg_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_01         <= '0;
      sum_23         <= '0;
      part_0         <= '0;
      part_2         <= '0;
      length_ok      <= '0;
      part_seg_count <= '0;
    end else if (stage[2]) begin
      sum_01         <= 25'(work_length[0]) + 25'(work_length[1]);
      sum_23         <= 25'(work_length[2]) + 25'(work_length[3]);
      part_0         <= work_length[0];
      part_2         <= work_length[2];
      part_seg_count <= work_seg_count;
      for (int j = 0; j < 4; j++) begin
        length_ok[j] <= work_length[j] >= 24'd16;
      end
    end
  end

  // cumulative bounds, total length and valid bit
  logic [25:0] bound_3;
  logic [25:0] bound_4;

  assign bound_3 = 26'(sum_01) + 26'(part_2);
  assign bound_4 = 26'(sum_01) + 26'(sum_23);

  always_ff @(posedge clk) begin
    if (rst) begin
      new_bound  <= '0;
      new_length <= '0;
      new_valid  <= 1'b0;
    end else if (stage[3]) begin
      new_bound[0] <= 26'(part_0);
      new_bound[1] <= 26'(sum_01);
      new_bound[2] <= bound_3;
      case (part_seg_count)
        3'd1: new_length <= 26'(part_0);
        3'd2: new_length <= 26'(sum_01);
        3'd3: new_length <= bound_3;
        default: new_length <= bound_4;
      endcase
      case (part_seg_count)
        3'd1: new_valid <= length_ok[0];
        3'd2: new_valid <= &length_ok[1:0];
        3'd3: new_valid <= &length_ok[2:0];
        3'd4: new_valid <= &length_ok;
        default: new_valid <= 1'b0;
      endcase
    end
  end

  // write enables for the commit edge
  logic profile_write;

  assign profile_write = stage[3] && dec_write && dec_profile;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write            <= '0;
      we_f0_lo              <= 1'b0;
      we_f0_hi              <= 1'b0;
      we_p0_lo              <= 1'b0;
      we_p0_hi              <= 1'b0;
      we_amplitude          <= 1'b0;
      we_seg_count          <= 1'b0;
      we_slope_lo           <= '0;
      we_slope_hi           <= '0;
      we_length             <= '0;
      global_write          <= 1'b0;
      we_global             <= '0;
      clear_ignored_busy    <= 1'b0;
      clear_ignored_invalid <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        bank_write[p] <= profile_write && dec_index == 3'(p);
      end
      we_f0_lo     <= profile_write && dec_offset == 5'h00;
      we_f0_hi     <= profile_write && dec_offset == 5'h01;
      we_p0_lo     <= profile_write && dec_offset == 5'h02;
      we_p0_hi     <= profile_write && dec_offset == 5'h03;
      we_amplitude <= profile_write && dec_offset == 5'h04;
      we_seg_count <= profile_write && dec_offset == 5'h05;
      for (int j = 0; j < 4; j++) begin
        we_slope_lo[j] <= profile_write && dec_offset == 5'(4 * j + 8);
        we_slope_hi[j] <= profile_write && dec_offset == 5'(4 * j + 9);
        we_length[j]   <= profile_write && dec_offset == 5'(4 * j + 10);
      end

      global_write <= stage[3] && dec_write && dec_global && dec_select <= 3'd4;
      for (int g = 0; g < 5; g++) begin
        we_global[g] <= stage[3] && dec_write && dec_global && dec_select == 3'(g);
      end

      clear_ignored_busy    <= stage[3] && dec_write && dec_global && dec_select == 3'd5 && cmd_data[1];
      clear_ignored_invalid <= stage[3] && dec_write && dec_global && dec_select == 3'd5 && cmd_data[2];
    end
  end

  // table request to the sequencer

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req       <= 1'b0;
      tbl_req_write <= 1'b0;
      tbl_req_class <= '0;
      tbl_req_lane  <= '0;
      tbl_req_index <= '0;
      tbl_req_wdata <= '0;
      tbl_wait      <= 1'b0;
    end else begin
      tbl_req <= stage[1] && dec_table;
      if (stage[1]) begin
        tbl_req_write <= dec_table_write;
        tbl_req_class <= cmd_addr[9:8];
        tbl_req_lane  <= cmd_addr[13:10];
        tbl_req_index <= cmd_addr[7:0];
        tbl_req_wdata <= cmd_data;
      end
      if (stage[1] && dec_table) begin
        tbl_wait <= 1'b1;
      end else if (tbl_rsp) begin
        tbl_wait <= 1'b0;
      end
    end
  end

  // response
  logic read_done;

  // A split request that is neither a register read nor a table access is
  // answered busy, so the ring never waits on it.
  assign read_done = stage[1] && !dec_write && !dec_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_rsp_push <= 1'b0;
      far_rsp_busy <= 1'b0;
      far_rsp_data <= '0;
      far_rsp_tag  <= 1'b0;
    end else begin
      far_rsp_push <= (read_done || (tbl_wait && tbl_rsp)) && far_link_ready && !killed;
      far_rsp_tag  <= cmd_tag;
      if (read_done) begin
        far_rsp_busy <= !dec_read;
        far_rsp_data <= dec_read ? read_word : 32'd0;
      end else if (tbl_rsp) begin
        far_rsp_busy <= tbl_rsp_busy;
        far_rsp_data <= tbl_rsp_busy ? 32'd0 : tbl_rsp_data;
      end
    end
  end

endmodule
