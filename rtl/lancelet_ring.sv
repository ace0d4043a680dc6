// Register-ring interface: frame forwarding, ring registers and the ring ends of both links.
// Each byte passes the pin register, one forward stage and the output register, and a frame
// for this block has bytes 3 to 7 replaced in front of the output register. We take the reply
// word and the split-access outcome at edge 4, once the address is complete, and act on the
// frame at edge 8, so its status leaves at edge 9. Reads of the core and monitor domains are
// split accesses, one outstanding per link, matched by kind and address and tagged.
module lancelet_ring #(
  parameter logic [3:0] RING_ID = 4'd1,
  parameter int         LANES   = 4
) (
  input  logic        clk,
  input  logic        rst,

  // ring pins
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // core link
  output logic        core_req_push,
  output logic [2:0]  core_req_kind,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_data,
  output logic        core_req_tag,
  input  logic        core_req_full,
  input  logic        core_rsp_valid,
  input  logic        core_rsp_busy,
  input  logic [31:0] core_rsp_data,
  input  logic        core_rsp_tag,
  output logic        core_rsp_pop,
  input  logic        core_link_ready,
  input  logic        core_link_was_reset,
  input  logic        core_in_reset,

  // monitor link
  output logic        mon_req_push,
  output logic [2:0]  mon_req_kind,
  output logic [15:0] mon_req_addr,
  output logic [31:0] mon_req_data,
  output logic        mon_req_tag,
  input  logic        mon_req_full,
  input  logic        mon_rsp_valid,
  input  logic        mon_rsp_busy,
  input  logic [31:0] mon_rsp_data,
  input  logic        mon_rsp_tag,
  output logic        mon_rsp_pop,
  input  logic        mon_link_ready,
  input  logic        mon_link_was_reset,
  input  logic        mon_in_reset
);

  localparam logic [3:0] CMD_WRITE       = 4'h1;
  localparam logic [3:0] CMD_READ        = 4'h2;
  localparam logic [3:0] CMD_TABLE_WRITE = 4'h3;
  localparam logic [3:0] CMD_TRACE_READ  = 4'h4;

  localparam logic [7:0] STATUS_OK      = 8'h01;
  localparam logic [7:0] STATUS_PENDING = 8'h02;
  localparam logic [7:0] STATUS_DONE    = 8'h03;
  localparam logic [7:0] STATUS_BUSY    = 8'h04;
  localparam logic [7:0] STATUS_ABORTED = 8'h05;
  localparam logic [7:0] STATUS_ERROR   = 8'h06;

  localparam logic [2:0] KIND_WRITE       = 3'd0;
  localparam logic [2:0] KIND_READ        = 3'd1;
  localparam logic [2:0] KIND_TABLE_WRITE = 3'd2;
  localparam logic [2:0] KIND_TABLE_READ  = 3'd3;
  localparam logic [2:0] KIND_TRACE_READ  = 3'd4;

  localparam int CORE  = 0;
  localparam int MON   = 1;
  localparam int LINKS = 2;

  localparam logic [16:0] TABLE_READ_END = 17'(16'h4000 + 1024 * LANES);
  localparam logic [31:0] ID_VALUE       = {8'h00, 8'(LANES), 8'h01, 8'h4C};

  typedef enum logic [2:0] {
    ACT_ERROR      = 3'd0,
    ACT_RING_READ  = 3'd1,
    ACT_RING_WRITE = 3'd2,
    ACT_POSTED     = 3'd3,
    ACT_SPLIT      = 3'd4
  } action_t;

  // link bundles
  logic [LINKS-1:0] link_ready;
  logic [LINKS-1:0] link_was_reset;
  logic [LINKS-1:0] link_in_reset;
  logic [LINKS-1:0] req_full;
  logic [LINKS-1:0] rsp_valid;
  logic [LINKS-1:0] rsp_busy;
  logic [LINKS-1:0] rsp_tag;
  logic [31:0]      rsp_data [LINKS];
  logic [LINKS-1:0] req_push;
  logic [LINKS-1:0] link_accept;

  assign link_ready     = {mon_link_ready, core_link_ready};
  assign link_was_reset = {mon_link_was_reset, core_link_was_reset};
  assign link_in_reset  = {mon_in_reset, core_in_reset};
  assign req_full       = {mon_req_full, core_req_full};
  assign rsp_valid      = {mon_rsp_valid, core_rsp_valid};
  assign rsp_busy       = {mon_rsp_busy, core_rsp_busy};
  assign rsp_tag        = {mon_rsp_tag, core_rsp_tag};
  assign rsp_data[CORE] = core_rsp_data;
  assign rsp_data[MON]  = mon_rsp_data;
  assign link_accept    = link_ready & ~link_in_reset & ~req_full;

  // pin registers
  logic [7:0] ring_in_data_q;
  logic       ring_in_frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_in_data_q  <= '0;
      ring_in_frame_q <= 1'b0;
    end else begin
      ring_in_data_q  <= ring_in_data;
      ring_in_frame_q <= ring_in_frame;
    end
  end

  // Nothing is taken after a reset until the flag has been captured low, so a frame
  // already running when the reset ends is neither forwarded nor acted on. started_q
  // keeps the pin register's reset value from counting as a captured low.
  logic started_q;
  logic armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
      armed_q   <= 1'b0;
    end else begin
      started_q <= 1'b1;
      armed_q   <= armed_q | (started_q & ~ring_in_frame_q);
    end
  end

  // byte position
  logic       pin_valid;
  logic [3:0] pin_index;
  logic [7:0] forward_data_q;
  logic       forward_frame_q;
  logic [3:0] forward_index_q;

  assign pin_valid = ring_in_frame_q & armed_q;

  always_comb begin
    if (!forward_frame_q) begin
      pin_index = 4'd0;
    end else if (forward_index_q == 4'd8) begin
      pin_index = 4'd8;
    end else begin
      pin_index = forward_index_q + 4'd1;
    end
  end

  // forward stage
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_data_q  <= '0;
      forward_frame_q <= 1'b0;
      forward_index_q <= '0;
    end else begin
      forward_data_q  <= armed_q ? ring_in_data_q : 8'h00;
      forward_frame_q <= pin_valid;
      forward_index_q <= pin_valid ? pin_index : 4'd0;
    end
  end

  // frame fields
  logic [3:0]  command_q;
  logic        for_us_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_q    <= '0;
      for_us_q     <= 1'b0;
      address_q    <= '0;
      write_data_q <= '0;
    end else if (pin_valid) begin
      case (pin_index)
        4'd0: begin
          command_q <= ring_in_data_q[7:4];
          for_us_q  <= (ring_in_data_q[3:0] == RING_ID);
        end
        4'd1: address_q[7:0]       <= ring_in_data_q;
        4'd2: address_q[15:8]      <= ring_in_data_q;
        4'd3: write_data_q[7:0]    <= ring_in_data_q;
        4'd4: write_data_q[15:8]   <= ring_in_data_q;
        4'd5: write_data_q[23:16]  <= ring_in_data_q;
        4'd6: write_data_q[31:24]  <= ring_in_data_q;
        default: ;
      endcase
    end
  end

  logic decode_now;
  logic act_now;

  assign decode_now = pin_valid & for_us_q & (pin_index == 4'd3);
  assign act_now    = pin_valid & for_us_q & (pin_index == 4'd7);

  // outstanding split access per link
  logic [LINKS-1:0] out_valid_q;
  logic [2:0]       out_kind_q [LINKS];
  logic [15:0]      out_addr_q [LINKS];
  logic [LINKS-1:0] out_tag_q;
  logic [LINKS-1:0] out_back_q;
  logic [LINKS-1:0] out_refused_q;
  logic [LINKS-1:0] out_aborted_q;
  logic [31:0]      out_data_q [LINKS];
  logic [3:0]       in_flight_q [LINKS];

  // ring registers
  logic [31:0] scratch_q;
  logic [2:0]  reset_flags_q;
  logic [31:0] link_status;

  assign link_status = {28'd0, out_valid_q[MON], out_valid_q[CORE], link_ready[MON], link_ready[CORE]};

  // address decode
  logic    ring_space;
  logic    ring_writable;
  logic    core_space;
  logic    core_writable;
  logic    mon_space;
  logic    mon_writable;
  logic    table_read_space;
  logic    table_write_space;
  logic    trace_space;
  action_t action_d;
  logic    link_d;
  logic [2:0] kind_d;

  always_comb begin
    ring_space        = (address_q[15:2] == 14'd0);
    ring_writable     = ring_space & address_q[0];
    core_space        = (address_q[15:8] == 8'h10) || (address_q >= 16'h1100 && address_q <= 16'h1106);
    core_writable     = core_space && (address_q != 16'h1106);
    mon_space         = (address_q >= 16'h2000 && address_q <= 16'h2006)
                     || (address_q >= 16'h2008 && address_q <= 16'h200A)
                     || (address_q == 16'h200C) || (address_q == 16'h200D);
    mon_writable      = mon_space && (address_q != 16'h200D);
    table_read_space  = (address_q >= 16'h4000) && ({1'b0, address_q} < TABLE_READ_END);
    table_write_space = (address_q >= 16'h4000) && (address_q < 16'h4300);
    trace_space       = (address_q >= 16'h3000) && (address_q < 16'h3800);

    action_d = ACT_ERROR;
    link_d   = 1'b0;
    kind_d   = KIND_WRITE;
    case (command_q)
      CMD_WRITE: begin
        if (ring_writable) begin
          action_d = ACT_RING_WRITE;
        end else if (core_writable) begin
          action_d = ACT_POSTED;
        end else if (mon_writable) begin
          action_d = ACT_POSTED;
          link_d   = 1'b1;
        end
      end
      CMD_READ: begin
        kind_d = KIND_READ;
        if (ring_space) begin
          action_d = ACT_RING_READ;
        end else if (core_space) begin
          action_d = ACT_SPLIT;
        end else if (table_read_space) begin
          action_d = ACT_SPLIT;
          kind_d   = KIND_TABLE_READ;
        end else if (mon_space) begin
          action_d = ACT_SPLIT;
          link_d   = 1'b1;
        end
      end
      CMD_TABLE_WRITE: begin
        kind_d = KIND_TABLE_WRITE;
        if (table_write_space) begin
          action_d = ACT_SPLIT;
        end
      end
      CMD_TRACE_READ: begin
        kind_d = KIND_TRACE_READ;
        link_d = 1'b1;
        if (trace_space) begin
          action_d = ACT_SPLIT;
        end
      end
      default: ;
    endcase
  end

  // outcome of a repeated split access and the reply word, as seen at edge 4
  logic        match_d;
  logic [7:0]  split_status_d;
  logic [31:0] reply_d;

  always_comb begin
    match_d = (action_d == ACT_SPLIT) && out_valid_q[link_d]
           && (out_kind_q[link_d] == kind_d) && (out_addr_q[link_d] == address_q);

    if (out_aborted_q[link_d]) begin
      split_status_d = STATUS_ABORTED;
    end else if (out_back_q[link_d]) begin
      split_status_d = out_refused_q[link_d] ? STATUS_BUSY : STATUS_DONE;
    end else begin
      split_status_d = STATUS_PENDING;
    end

    reply_d = 32'd0;
    if (action_d == ACT_RING_READ) begin
      case (address_q[1:0])
        2'd0: reply_d = ID_VALUE;
        2'd1: reply_d = {29'd0, reset_flags_q};
        2'd2: reply_d = link_status;
        default: reply_d = scratch_q;
      endcase
    end else if (match_d && split_status_d == STATUS_DONE && kind_d != KIND_TABLE_WRITE) begin
      reply_d = out_data_q[link_d];
    end
  end

  action_t     action_q;
  logic        link_q;
  logic [2:0]  kind_q;
  logic        match_q;
  logic [7:0]  split_status_q;
  logic [31:0] reply_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      action_q       <= ACT_ERROR;
      link_q         <= 1'b0;
      kind_q         <= KIND_WRITE;
      match_q        <= 1'b0;
      split_status_q <= STATUS_PENDING;
      reply_q        <= '0;
    end else if (decode_now) begin
      action_q       <= action_d;
      link_q         <= link_d;
      kind_q         <= kind_d;
      match_q        <= match_d;
      split_status_q <= split_status_d;
      reply_q        <= reply_d;
    end
  end

  // action at edge 8
  // A repeated split access is answered from the outcome taken at edge 4, so a result
  // that arrives after the data bytes have left waits for the next repeat.
  logic [7:0]       status_d;
  logic [LINKS-1:0] split_start;
  logic [LINKS-1:0] split_end;
  logic             ring_write;

  always_comb begin
    status_d    = STATUS_ERROR;
    split_start = '0;
    split_end   = '0;
    req_push    = '0;
    ring_write  = 1'b0;
    case (action_q)
      ACT_RING_READ: begin
        status_d = STATUS_OK;
      end
      ACT_RING_WRITE: begin
        status_d   = STATUS_OK;
        ring_write = act_now;
      end
      ACT_POSTED: begin
        status_d         = link_accept[link_q] ? STATUS_OK : STATUS_BUSY;
        req_push[link_q] = act_now & link_accept[link_q];
      end
      ACT_SPLIT: begin
        if (match_q) begin
          status_d          = split_status_q;
          split_end[link_q] = act_now & (split_status_q != STATUS_PENDING);
        end else begin
          // A different access on the link cancels the outstanding one, even when
          // the new one is refused.
          status_d            = link_accept[link_q] ? STATUS_PENDING : STATUS_BUSY;
          split_end[link_q]   = act_now;
          split_start[link_q] = act_now & link_accept[link_q];
          req_push[link_q]    = act_now & link_accept[link_q];
        end
      end
      default: ;
    endcase
  end

  // link requests
  assign core_req_push = req_push[CORE];
  assign core_req_kind = kind_q;
  assign core_req_addr = address_q;
  assign core_req_data = write_data_q;
  assign core_req_tag  = ~out_tag_q[CORE];
  assign mon_req_push  = req_push[MON];
  assign mon_req_kind  = kind_q;
  assign mon_req_addr  = address_q;
  assign mon_req_data  = write_data_q;
  assign mon_req_tag   = ~out_tag_q[MON];

  // Every response is taken off the link at once. One is kept only when it carries
  // the tag of the outstanding access and is the last split result still expected on
  // the link, which holds even after several cancellations with the far clock stopped.
  assign core_rsp_pop = core_rsp_valid;
  assign mon_rsp_pop  = mon_rsp_valid;

  logic [LINKS-1:0] result_take;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      result_take[l] = rsp_valid[l] & out_valid_q[l] & ~out_back_q[l] & ~out_aborted_q[l]
                     & (rsp_tag[l] == out_tag_q[l]) & (in_flight_q[l] <= 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q   <= '0;
      out_tag_q     <= '0;
      out_back_q    <= '0;
      out_refused_q <= '0;
      out_aborted_q <= '0;
      for (int l = 0; l < LINKS; l++) begin
        out_kind_q[l]  <= KIND_WRITE;
        out_addr_q[l]  <= '0;
        out_data_q[l]  <= '0;
        in_flight_q[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        if (result_take[l]) begin
          out_back_q[l]    <= 1'b1;
          out_refused_q[l] <= rsp_busy[l];
          out_data_q[l]    <= rsp_data[l];
        end

        if (link_was_reset[l] && out_valid_q[l]) begin
          out_aborted_q[l] <= 1'b1;
        end

        if (split_end[l]) begin
          out_valid_q[l] <= 1'b0;
        end

        if (split_start[l]) begin
          out_valid_q[l]   <= 1'b1;
          out_kind_q[l]    <= kind_q;
          out_addr_q[l]    <= address_q;
          out_tag_q[l]     <= ~out_tag_q[l];
          out_back_q[l]    <= 1'b0;
          out_refused_q[l] <= 1'b0;
          out_aborted_q[l] <= 1'b0;
          out_data_q[l]    <= '0;
        end

        if (link_was_reset[l]) begin
          in_flight_q[l] <= '0;
        end else begin
          in_flight_q[l] <= in_flight_q[l] + {3'd0, split_start[l]}
                          - {3'd0, rsp_valid[l] && in_flight_q[l] != 4'd0};
        end
      end
    end
  end

  // ring registers
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_q     <= '0;
      reset_flags_q <= {1'b1, mon_in_reset, core_in_reset};
    end else begin
      if (ring_write && address_q[1:0] == 2'd3) begin
        scratch_q <= write_data_q;
      end
      // A far reset shorter than a ring cycle can fall between two samples of its level, so the link's
      // reset request, which is held until acknowledged, sets the flag as well.
      reset_flags_q <= (reset_flags_q & ~((ring_write && address_q[1:0] == 2'd1) ? write_data_q[2:0] : 3'd0))
                     | {1'b0, mon_in_reset | mon_link_was_reset, core_in_reset | core_link_was_reset};
    end
  end

  // status register and output pin registers
  logic [7:0] status_q;
  logic [7:0] out_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= STATUS_ERROR;
    end else if (act_now) begin
      status_q <= status_d;
    end
  end

  always_comb begin
    out_byte = forward_data_q;
    if (forward_frame_q && for_us_q) begin
      case (forward_index_q)
        4'd3: out_byte = reply_q[7:0];
        4'd4: out_byte = reply_q[15:8];
        4'd5: out_byte = reply_q[23:16];
        4'd6: out_byte = reply_q[31:24];
        4'd7: out_byte = status_q;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_byte;
      ring_out_frame <= forward_frame_q;
    end
  end

endmodule
