// Level synchronizer for the link proofs. On the first edge after its input changed, each bit of the
// first stage takes either the present value or the one before the last change, and from the next edge
// on the present one.
module lancelet_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q [STAGES];
  logic             clk_before;
  logic             edge_now;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] old_q;
  logic [WIDTH-1:0] old_d;
  logic [WIDTH-1:0] pending_q;
  logic [WIDTH-1:0] pending_d;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] first;

  formal_step_delay u_clk_before (.d(clk), .q(clk_before));
  assign edge_now = clk & ~clk_before;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    formal_step_delay u_d_before (.d(d[b]), .q(d_before[b]));
    formal_step_delay u_old (.d(old_d[b]), .q(old_q[b]));
    formal_step_delay u_pending (.d(pending_d[b]), .q(pending_q[b]));
    formal_free_bit u_late (.q(late[b]));
  end

  // a change since the last edge, and the value before the latest change
  assign old_d     = (d != d_before) ? d_before : old_q;
  assign pending_d = (d ^ d_before) | (pending_q & ~{WIDTH{edge_now}});
  assign first     = (pending_d & late & old_d) | (~(pending_d & late) & d);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_q[i] <= '0;
      end
    end else begin
      stage_q[0] <= first;
      for (int i = 1; i < STAGES; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
