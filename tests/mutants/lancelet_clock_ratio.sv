// Ring and monitor clocks at a ratio of two, as 200 MHz and 400 MHz sources that drift apart
// At most FAR_EDGES monitor edges fall between two ring edges and at most one ring edge between two monitor
// edges, and the monitor's count stays within two edges of twice the ring's. With FAR_EDGES of 3 the monitor
// clock gains an edge now and then, as one a little faster than twice the ring clock does.
module lancelet_clock_ratio #(
  parameter int FAR_EDGES = 3
) (
  input  logic ring_clk,
  input  logic far_clk
);

  logic [3:0]        far_count = '0;
  logic [3:0]        ring_count = '0;
  logic [3:0]        far_at_ring = '0;
  logic [3:0]        ring_at_far = '0;
  logic signed [7:0] far_total = '0;
  logic signed [7:0] ring_total = '0;
  logic signed [7:0] drift;

  always_ff @(posedge far_clk) begin
    far_count   <= far_count + 4'd1;
    ring_at_far <= ring_count;
    far_total   <= far_total + 8'sd1;
  end

  always_ff @(posedge ring_clk) begin
    ring_count  <= ring_count + 4'd1;
    far_at_ring <= far_count;
    ring_total  <= ring_total + 8'sd2;
  end

  assign drift = far_total - ring_total;

  always_comb begin
    assume (4'(far_count - far_at_ring) <= 4'(FAR_EDGES));
    assume (4'(ring_count - ring_at_far) <= 4'd1);
  end

  // Two monitor edges a ring period at most already keep the monitor from gaining.
  if (FAR_EDGES > 2) begin : g_drift
    always_comb begin
      assume (drift <= 8'sd2 && drift >= -8'sd2);
    end
  end

endmodule
