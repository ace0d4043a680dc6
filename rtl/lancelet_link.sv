// Ring-to-far-domain link: request FIFO, response FIFO and the link-reset handshake.
// A half whose domain enters reset freezes its pointers and raises its request. The other
// half stops, holds its own pointers clear and acknowledges, and only then does the
// requesting half clear and drop its request. The handshake is four-phase, and after a reset
// a half waits to read the acknowledge low before it takes a high one as its answer.
module lancelet_link #(
  parameter int REQ_DEPTH  = 8,
  parameter int RSP_DEPTH  = 4,
  parameter int FAR_STAGES = 3
) (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_req_push,
  input  logic [2:0]  ring_req_kind,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_data,
  input  logic        ring_req_tag,
  output logic        ring_req_full,
  output logic        ring_rsp_valid,
  output logic        ring_rsp_busy,
  output logic [31:0] ring_rsp_data,
  output logic        ring_rsp_tag,
  input  logic        ring_rsp_pop,
  output logic        ring_link_ready,
  output logic        ring_link_was_reset,
  output logic        ring_far_in_reset,

  // far side
  input  logic        far_clk,
  input  logic        far_rst,
  output logic        far_req_valid,
  output logic [2:0]  far_req_kind,
  output logic [15:0] far_req_addr,
  output logic [31:0] far_req_data,
  output logic        far_req_tag,
  input  logic        far_req_pop,
  input  logic        far_rsp_push,
  input  logic        far_rsp_busy,
  input  logic [31:0] far_rsp_data,
  input  logic        far_rsp_tag,
  output logic        far_rsp_ready,
  output logic        far_link_ready
);

  localparam int RING_STAGES = 2;
  localparam int REQ_WIDTH   = 3 + 16 + 32 + 1;
  localparam int RSP_WIDTH   = 1 + 32 + 1;

  typedef enum logic [1:0] {
    REQUEST = 2'd0,
    RELEASE = 2'd1,
    ARM     = 2'd2,
    READY   = 2'd3
  } link_state_t;

  // handshake levels
  logic ring_request_q;
  logic ring_restart_q;
  logic ring_ack_q;
  logic far_request_q;
  logic far_restart_q;
  logic far_ack_q;
  logic far_request_seen;
  logic far_restart_seen;
  logic far_ack_seen;
  logic ring_request_seen;
  logic ring_restart_seen;
  logic ring_ack_seen;

  // The level synchronizers have no reset. They flush from their sources, which are reset, within
  // three cycles, whereas a reset stage would show an acknowledge low that is still high on the wire.
  lancelet_sync #(.STAGES(RING_STAGES), .WIDTH(4)) u_ring_side_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({far_rst, far_request_q, far_restart_q, far_ack_q}),
    .q   ({ring_far_in_reset, far_request_seen, far_restart_seen, far_ack_seen})
  );

  lancelet_sync #(.STAGES(FAR_STAGES), .WIDTH(3)) u_far_side_sync (
    .clk (far_clk),
    .rst (1'b0),
    .d   ({ring_request_q, ring_restart_q, ring_ack_q}),
    .q   ({ring_request_seen, ring_restart_seen, ring_ack_seen})
  );

  // ring half
  link_state_t ring_state_q;
  link_state_t ring_state_d;
  logic        ring_ready;
  logic        ring_clear;
  logic        ring_hold;

  // A reset holds the half in ARM with request and restart high. Restart tells the far half to
  // withhold its acknowledge, so ARM can read it low before trusting a high one. A high acknowledge
  // left over from the handshake before the reset is never taken as the answer.
  always_comb begin
    ring_state_d = ring_state_q;
    case (ring_state_q)
      ARM:     if (!far_ack_seen) ring_state_d = REQUEST;
      REQUEST: if (far_ack_seen) ring_state_d = RELEASE;
      RELEASE: if (!far_ack_seen) ring_state_d = READY;
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state_q   <= ARM;
      ring_request_q <= 1'b1;
      ring_restart_q <= 1'b1;
      ring_ack_q     <= 1'b0;
    end else begin
      ring_state_q   <= ring_state_d;
      ring_request_q <= (ring_state_d == ARM) | (ring_state_d == REQUEST);
      ring_restart_q <= (ring_state_d == ARM);
      ring_ack_q     <= far_request_seen & ~far_restart_seen;
    end
  end

  assign ring_clear          = ((ring_state_q == REQUEST) & far_ack_seen) | far_request_seen;
  assign ring_ready          = (ring_state_q == READY) & ~ring_rst & ~far_request_seen & ~far_restart_seen
                             & ~ring_ack_q;
  assign ring_hold           = ~ring_ready;
  assign ring_link_ready     = ring_ready & ~ring_far_in_reset;
  // A far request that waited out a ring reset is acknowledged at the first edge after it, and
  // ring_restart_q masks that edge, so the far domain is not flagged for a reset that the ring
  // reset already covered.
  assign ring_link_was_reset = far_request_seen & ~ring_ack_q & ~ring_restart_q;

  // far half
  link_state_t far_state_q;
  link_state_t far_state_d;
  logic        far_ready;
  logic        far_clear;
  logic        far_hold;
  logic        rsp_full;

  always_comb begin
    far_state_d = far_state_q;
    case (far_state_q)
      ARM:     if (!ring_ack_seen) far_state_d = REQUEST;
      REQUEST: if (ring_ack_seen) far_state_d = RELEASE;
      RELEASE: if (!ring_ack_seen) far_state_d = READY;
      default: ;
    endcase
  end

  always_ff @(posedge far_clk) begin
    if (far_rst) begin
      far_state_q   <= ARM;
      far_request_q <= 1'b1;
      far_restart_q <= 1'b1;
      far_ack_q     <= 1'b0;
    end else begin
      far_state_q   <= far_state_d;
      far_request_q <= (far_state_d == ARM) | (far_state_d == REQUEST);
      far_restart_q <= (far_state_d == ARM);
      far_ack_q     <= ring_request_seen & ~ring_restart_seen;
    end
  end

  assign far_clear      = ((far_state_q == REQUEST) & ring_ack_seen) | ring_request_seen;
  assign far_ready      = (far_state_q == READY) & ~far_rst & ~ring_request_seen & ~ring_restart_seen
                        & ~far_ack_q;
  assign far_hold       = ~far_ready;
  assign far_link_ready = far_ready;

  // A response offered while the link is in reset is taken and dropped, so a far side
  // that waits for room never carries it over into the restarted link.
  assign far_rsp_ready = ~far_ready | ~rsp_full;

  // request FIFO, ring to far
  lancelet_async_fifo #(
    .WIDTH     (REQ_WIDTH),
    .DEPTH     (REQ_DEPTH),
    .WR_STAGES (RING_STAGES),
    .RD_STAGES (FAR_STAGES)
  ) u_req_fifo (
    .wr_clk   (ring_clk),
    .wr_clear (ring_clear),
    .wr_hold  (ring_hold),
    .wr_push  (ring_req_push),
    .wr_data  ({ring_req_kind, ring_req_addr, ring_req_data, ring_req_tag}),
    .wr_full  (ring_req_full),
    .rd_clk   (far_clk),
    .rd_clear (far_clear),
    .rd_hold  (far_hold),
    .rd_pop   (far_req_pop),
    .rd_valid (far_req_valid),
    .rd_data  ({far_req_kind, far_req_addr, far_req_data, far_req_tag})
  );

  // response FIFO, far to ring
  lancelet_async_fifo #(
    .WIDTH     (RSP_WIDTH),
    .DEPTH     (RSP_DEPTH),
    .WR_STAGES (FAR_STAGES),
    .RD_STAGES (RING_STAGES)
  ) u_rsp_fifo (
    .wr_clk   (far_clk),
    .wr_clear (far_clear),
    .wr_hold  (far_hold),
    .wr_push  (far_rsp_push),
    .wr_data  ({far_rsp_busy, far_rsp_data, far_rsp_tag}),
    .wr_full  (rsp_full),
    .rd_clk   (ring_clk),
    .rd_clear (ring_clear),
    .rd_hold  (ring_hold),
    .rd_pop   (ring_rsp_pop),
    .rd_valid (ring_rsp_valid),
    .rd_data  ({ring_rsp_busy, ring_rsp_data, ring_rsp_tag})
  );

endmodule
