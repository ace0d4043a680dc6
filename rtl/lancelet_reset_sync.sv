// Reset synchronizer from an asynchronous active-low pin to an active-high synchronous reset.
module lancelet_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // The chain has no reset of its own, because no ASAP7 scan flop has an
  // asynchronous clear. A low pin reaches rst after STAGES edges.
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n_pin;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  assign rst = ~stage_q[STAGES-1];

endmodule
