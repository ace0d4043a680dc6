// Ring and monitor clocks at exactly two monitor edges in every ring period, at one fixed phase
// This is a 400 MHz clock against a 200 MHz one with no drift and no jitter: the monitor count taken at each
// ring edge grows by two from one ring edge to the next, and the monitor clock's level just before each ring
// edge is the same every time, once both clocks run. Which level and how far apart the edges are is free.
module lancelet_two_to_one (
  input  logic ring_clk,
  input  logic far_clk
);

  logic [3:0] far_count = '0;
  logic [3:0] far_at_ring = '0;
  logic [3:0] far_at_last_ring = '0;
  logic [1:0] ring_edges = '0;
  logic       far_level = 1'b0;
  logic       far_level_before = 1'b0;

  always_ff @(posedge far_clk) begin
    far_count <= far_count + 4'd1;
  end

  always_ff @(posedge ring_clk) begin
    far_at_ring      <= far_count;
    far_at_last_ring <= far_at_ring;
    far_level        <= far_clk;
    far_level_before <= far_level;
    if (ring_edges != 2'd3) begin
      ring_edges <= ring_edges + 2'd1;
    end
  end

  always_comb begin
    // never a third monitor edge before the next ring edge
    assume (4'(far_count - far_at_ring) <= 4'd2);
    // two monitor edges between each pair of ring edges once the counts have started
    if (ring_edges == 2'd3) begin
      assume (4'(far_at_ring - far_at_last_ring) == 4'd2);
      assume (far_level == far_level_before);
    end
  end

endmodule
