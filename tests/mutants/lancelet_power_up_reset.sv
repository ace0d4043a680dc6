// Power-up reset of the ring and far domains for the formal runs
// Both resets are held until each clock has ticked four times after the other's first edge, so that the
// level synchronizers flush and each half clears its FIFO ends from a known handshake state. After that
// the resets are free.
module lancelet_power_up_reset (
  input  logic ring_clk,
  input  logic far_clk,
  input  logic ring_rst,
  input  logic far_rst
);

  logic       ring_started = 1'b0;
  logic       far_started = 1'b0;
  logic [2:0] ring_edges = '0;
  logic [2:0] far_edges = '0;
  logic       settled;

  always_ff @(posedge ring_clk) begin
    ring_started <= 1'b1;
    if (far_started && ring_edges != 3'd4) begin
      ring_edges <= ring_edges + 3'd1;
    end
  end

  always_ff @(posedge far_clk) begin
    far_started <= 1'b1;
    if (ring_started && far_edges != 3'd4) begin
      far_edges <= far_edges + 3'd1;
    end
  end

  assign settled = (ring_edges == 3'd4) && (far_edges == 3'd4);

  always_comb begin
    if (!settled) begin
      assume (ring_rst && far_rst);
    end
  end

endmodule
