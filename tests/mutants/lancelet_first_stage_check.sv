// First stage of a synchronizer checked against a copy of it that has no reset
// The copy is what survivor 18 builds. Where the two agree at every edge without reset, the second stage,
// and so the whole design, is the same in both versions. An edge at which excused is high is not checked.
module lancelet_first_stage_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  input  logic [WIDTH-1:0] first,
  input  logic             excused
);

  logic [WIDTH-1:0] unreset_first;
  logic             differs = 1'b0;

  always_ff @(posedge clk) begin
    unreset_first <= d;
    differs       <= !rst && (unreset_first != first);
  end

  always_comb begin
    assert (!differs || excused);
  end

endmodule
