// The arm scale K of one lane, held from the products of a valid sample to its correction two cycles later,
// read by hierarchy
`timescale 1ns/1ps

module lancelet_tb_scale_hold #(
  parameter int LANE = 0
) (
  input logic        datapath_clk,
  input logic        rst,
  input logic        valid_sum,
  input logic [15:0] scale_i,
  input logic [15:0] scale_q
);

  import lancelet_tb_pkg::*;

  localparam int REPORTED = 4;

  // Two datapath edges of history. The check starts after the lane's first reset, since the bench starts
  // the design from random values.
  bit          reset_seen;
  logic [15:0] scale_i_1, scale_i_2;
  logic [15:0] scale_q_1, scale_q_2;
  int          checked;
  int          misses;

  always @(posedge datapath_clk) begin
    if (reset_seen && rst === 1'b0 && valid_sum === 1'b1) begin
      checked++;
      if (scale_i !== scale_i_2 || scale_q !== scale_q_2) begin
        misses++;
        if (misses <= REPORTED)
          fail($sformatf("scale hold: lane %0d corrects a valid sample with K 0x%04h/0x%04h, its products took 0x%04h/0x%04h",
                         LANE, scale_i, scale_q, scale_i_2, scale_q_2));
      end
    end
    if (rst === 1'b1)
      reset_seen = 1'b1;
    scale_i_2 <= scale_i_1;
    scale_i_1 <= scale_i;
    scale_q_2 <= scale_q_1;
    scale_q_1 <= scale_q;
  end

  function automatic string summary();
    return $sformatf("lane %0d %0d samples", LANE, checked);
  endfunction

endmodule
