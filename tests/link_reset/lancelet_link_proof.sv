// The link between free clocks and free resets, with numbered words in both FIFOs
// Each clock may tick alone or with the other in any step, so every ratio and phase is covered. Both domains
// start in reset, and either reset may rise and fall on any edge, except that resets of both domains held at
// the same time stay held while each side's view of the other settles (below). REACH 1 turns the checks into
// a search for traffic on both links after resets of both domains, which must be found. Words carry their
// number, or with TRACKED a pushed mark and two tags that the search puts on any two words of each FIFO, the
// first tag on the earlier one. HALVES_ONLY keeps only the checks that neither half clears while the other runs,
// and HALVES_PROVED assumes them in the order checks once they have been proved on their own.
module lancelet_link_proof #(
  parameter int FAR_STAGES  = 2,
  parameter bit JOINT_RULE  = 1'b1,
  parameter bit REACH       = 1'b0,
  parameter bit TRACKED     = 1'b0,
  parameter bit HALVES_ONLY = 1'b0,
  parameter bit HALVES_PROVED = 1'b0
) (
  input logic ring_clk,
  input logic far_clk,
  input logic ring_rst_next,
  input logic far_rst_next,
  input logic ring_push_next,
  input logic ring_pop_next,
  input logic far_pop_next,
  input logic far_push_next,
  input logic [1:0] request_tag_next,
  input logic [1:0] response_tag_next
);

  // domain inputs, registered in their own domain
  logic ring_rst = 1'b1;
  logic far_rst = 1'b1;
  logic ring_push_wanted;
  logic ring_pop_wanted;
  logic far_pop_wanted;
  logic far_push_wanted;

  always_ff @(posedge ring_clk) begin
    ring_rst         <= ring_rst_next;
    ring_push_wanted <= ring_push_next;
    ring_pop_wanted  <= ring_pop_next;
  end

  always_ff @(posedge far_clk) begin
    far_rst         <= far_rst_next;
    far_pop_wanted  <= far_pop_next;
    far_push_wanted <= far_push_next;
  end

  // the link
  logic        ring_req_full;
  logic        ring_rsp_valid;
  logic        ring_rsp_busy;
  logic [31:0] ring_rsp_data;
  logic        ring_rsp_tag;
  logic        ring_link_ready;
  logic        ring_link_was_reset;
  logic        ring_far_in_reset;
  logic        far_req_valid;
  logic [2:0]  far_req_kind;
  logic [15:0] far_req_addr;
  logic [31:0] far_req_data;
  logic        far_req_tag;
  logic        far_rsp_ready;
  logic        far_link_ready;
  logic        ring_push;
  logic        ring_pop;
  logic        far_pop;
  logic        far_push;
  logic [7:0]  pushed = '0;
  logic [7:0]  taken = '0;
  logic [7:0]  answered = '0;
  logic [7:0]  received = '0;

  logic [31:0] request_word;
  logic [31:0] response_word;
  logic [1:0]  request_tag;
  logic [1:0]  response_tag;

  always_ff @(posedge ring_clk) request_tag <= request_tag_next;
  always_ff @(posedge far_clk) response_tag <= response_tag_next;

  assign request_word  = TRACKED ? {29'd0, request_tag, 1'b1} : {24'd0, pushed + 8'd1};
  assign response_word = TRACKED ? {29'd0, response_tag, 1'b1} : {24'd0, answered + 8'd1};

  assign ring_push = ring_push_wanted & ring_link_ready & ~ring_req_full;
  assign ring_pop  = ring_pop_wanted & ring_link_ready & ring_rsp_valid;
  assign far_pop   = far_pop_wanted & far_link_ready & far_req_valid;
  assign far_push  = far_push_wanted & far_link_ready & far_rsp_ready;

  lancelet_link #(.FAR_STAGES(FAR_STAGES)) u_link (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .ring_req_push       (ring_push),
    .ring_req_kind       (3'd0),
    .ring_req_addr       (16'd0),
    .ring_req_data       (request_word),
    .ring_req_tag        (1'b0),
    .ring_req_full       (ring_req_full),
    .ring_rsp_valid      (ring_rsp_valid),
    .ring_rsp_busy       (ring_rsp_busy),
    .ring_rsp_data       (ring_rsp_data),
    .ring_rsp_tag        (ring_rsp_tag),
    .ring_rsp_pop        (ring_pop),
    .ring_link_ready     (ring_link_ready),
    .ring_link_was_reset (ring_link_was_reset),
    .ring_far_in_reset   (ring_far_in_reset),
    .far_clk             (far_clk),
    .far_rst             (far_rst),
    .far_req_valid       (far_req_valid),
    .far_req_kind        (far_req_kind),
    .far_req_addr        (far_req_addr),
    .far_req_data        (far_req_data),
    .far_req_tag         (far_req_tag),
    .far_req_pop         (far_pop),
    .far_rsp_push        (far_push),
    .far_rsp_busy        (1'b0),
    .far_rsp_data        (response_word),
    .far_rsp_tag         (1'b0),
    .far_rsp_ready       (far_rsp_ready),
    .far_link_ready      (far_link_ready)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_push) pushed <= pushed + 8'd1;
    if (ring_pop) received <= ring_rsp_data[7:0];
  end

  always_ff @(posedge far_clk) begin
    if (far_pop) taken <= far_req_data[7:0];
    if (far_push) answered <= answered + 8'd1;
  end

  // Resets of both domains that are held at the same time, power-up among them, stay held for three rounds
  // in which each clock ticks at least eight times: one for each side to see the other's reset, one for its
  // request to rise at the joint rule and be echoed, and one for the echo to be seen.
  // JOINT_RULE 0 lets a joint reset after power-up end at any edge.
  localparam int ROUND_EDGES = 8;
  localparam int ROUNDS = 3;

  logic       both_in_reset;
  logic       ring_clk_before;
  logic       far_clk_before;
  logic       ring_edge;
  logic       far_edge;
  logic [3:0] ring_round_edges;
  logic [3:0] far_round_edges;
  logic [1:0] rounds;
  logic [3:0] ring_round_next;
  logic [3:0] far_round_next;
  logic [1:0] rounds_next;
  logic       round_done;
  logic       joint_settled;

  assign both_in_reset = ring_rst && far_rst;

  formal_step_delay u_ring_clk_before (.d(ring_clk), .q(ring_clk_before));
  formal_step_delay u_far_clk_before (.d(far_clk), .q(far_clk_before));

  assign ring_edge     = ring_clk && !ring_clk_before;
  assign far_edge      = far_clk && !far_clk_before;
  assign round_done    = (ring_round_edges == 4'(ROUND_EDGES)) && (far_round_edges == 4'(ROUND_EDGES));
  assign joint_settled = (rounds == 2'(ROUNDS));

  always_comb begin
    ring_round_next = ring_round_edges;
    far_round_next  = far_round_edges;
    rounds_next     = rounds;
    if (!both_in_reset) begin
      ring_round_next = '0;
      far_round_next  = '0;
      rounds_next     = '0;
    end else if (round_done) begin
      ring_round_next = '0;
      far_round_next  = '0;
      if (!joint_settled) rounds_next = rounds + 2'd1;
    end else begin
      if (ring_edge && ring_round_edges != 4'(ROUND_EDGES)) ring_round_next = ring_round_edges + 4'd1;
      if (far_edge && far_round_edges != 4'(ROUND_EDGES)) far_round_next = far_round_edges + 4'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_round_count
    formal_step_delay_zero u_ring (.d(ring_round_next[b]), .q(ring_round_edges[b]));
    formal_step_delay_zero u_far (.d(far_round_next[b]), .q(far_round_edges[b]));
  end

  formal_step_delay_zero u_rounds_low (.d(rounds_next[0]), .q(rounds[0]));
  formal_step_delay_zero u_rounds_high (.d(rounds_next[1]), .q(rounds[1]));

  // power-up
  logic settled = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (joint_settled) settled <= 1'b1;
  end

  always_comb begin
    if (!settled) assume (ring_rst_next && far_rst_next && ring_rst && far_rst);
    if (JOINT_RULE && both_in_reset && !joint_settled) assume (ring_rst_next && far_rst_next);
  end

  // the ring's frame rules: one push in nine ring cycles at most, none in the first nine after a ring reset
  logic [3:0] since_push = 4'd9;
  logic [3:0] since_ring_reset = 4'd0;

  always_ff @(posedge ring_clk) begin
    since_push <= ring_push ? 4'd1 : ((since_push == 4'd9) ? 4'd9 : since_push + 4'd1);
    since_ring_reset <= ring_rst ? 4'd0 : ((since_ring_reset == 4'd9) ? 4'd9 : since_ring_reset + 4'd1);
  end

  always_comb begin
    assume (!ring_push_wanted || (since_push == 4'd9 && since_ring_reset == 4'd9));
    assume (pushed != 8'hFF && answered != 8'hFF);
  end

  // traffic on both links after resets of both domains
  logic ring_reset_seen = 1'b0;
  logic far_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) if (settled && ring_rst) ring_reset_seen <= 1'b1;
  always_ff @(posedge far_clk) if (settled && far_rst) far_reset_seen <= 1'b1;

  logic request_after_resets = 1'b0;

  always_ff @(posedge far_clk) if (ring_reset_seen && far_reset_seen && far_pop) request_after_resets <= 1'b1;

  if (HALVES_PROVED) begin : g_halves_proved
    always_comb begin
      assume (!(u_link.ring_clear && u_link.far_ready));
      assume (!(u_link.far_clear && u_link.ring_ready));
    end
  end

  if (HALVES_ONLY) begin : g_halves
    always_comb begin
      ring_clears_alone: assert (!(u_link.ring_clear && u_link.far_ready));
      far_clears_alone: assert (!(u_link.far_clear && u_link.ring_ready));
    end
  end else if (REACH) begin : g_reach
    always_comb begin
      no_traffic_after_resets: assert (!(request_after_resets && ring_reset_seen && far_reset_seen && ring_pop));
    end
  end else if (TRACKED) begin : g_tracked
    // each tag on one pushed word at most, the second after the first
    logic request_first_pushed = 1'b0;
    logic request_second_pushed = 1'b0;
    logic request_first_taken = 1'b0;
    logic request_second_taken = 1'b0;
    logic response_first_pushed = 1'b0;
    logic response_second_pushed = 1'b0;
    logic response_first_taken = 1'b0;
    logic response_second_taken = 1'b0;

    always_ff @(posedge ring_clk) begin
      if (ring_push && request_tag[0]) request_first_pushed <= 1'b1;
      if (ring_push && request_tag[1]) request_second_pushed <= 1'b1;
      if (ring_pop && ring_rsp_data[1]) response_first_taken <= 1'b1;
      if (ring_pop && ring_rsp_data[2]) response_second_taken <= 1'b1;
    end

    always_ff @(posedge far_clk) begin
      if (far_pop && far_req_data[1]) request_first_taken <= 1'b1;
      if (far_pop && far_req_data[2]) request_second_taken <= 1'b1;
      if (far_push && response_tag[0]) response_first_pushed <= 1'b1;
      if (far_push && response_tag[1]) response_second_pushed <= 1'b1;
    end

    always_comb begin
      assume (request_tag != 2'b11 && response_tag != 2'b11);
      assume (!request_tag[0] || !request_first_pushed);
      assume (!request_tag[1] || (request_first_pushed && !request_second_pushed));
      assume (!response_tag[0] || !response_first_pushed);
      assume (!response_tag[1] || (response_first_pushed && !response_second_pushed));
      if (far_pop) begin
        request_pushed: assert (far_req_data[0]);
        request_once: assert (!(far_req_data[1] && request_first_taken) && !(far_req_data[2] && request_second_taken));
        request_in_order: assert (!(far_req_data[1] && request_second_taken));
      end
      if (ring_pop) begin
        response_pushed: assert (ring_rsp_data[0]);
        response_once: assert (!(ring_rsp_data[1] && response_first_taken) && !(ring_rsp_data[2] && response_second_taken));
        response_in_order: assert (!(ring_rsp_data[1] && response_second_taken));
      end
      ring_clears_alone: assert (!(u_link.ring_clear && u_link.far_ready));
      far_clears_alone: assert (!(u_link.far_clear && u_link.ring_ready));
    end
  end else begin : g_order
    always_comb begin
      if (far_pop) begin
        request_pushed: assert (far_req_data[7:0] != 8'd0 && far_req_data[7:0] <= pushed);
        request_in_order: assert (far_req_data[7:0] > taken);
      end
      if (ring_pop) begin
        response_pushed: assert (ring_rsp_data[7:0] != 8'd0 && ring_rsp_data[7:0] <= answered);
        response_in_order: assert (ring_rsp_data[7:0] > received);
      end
      ring_clears_alone: assert (!(u_link.ring_clear && u_link.far_ready));
      far_clears_alone: assert (!(u_link.far_clear && u_link.ring_ready));
    end
  end

endmodule
