// One-step delay and a free bit for the link proofs, read with read_verilog -formal
module formal_step_delay (input d, output reg q);
  always @($global_clock) q <= d;
endmodule

module formal_free_bit (output q);
  assign q = $anyseq;
endmodule

module formal_step_delay_zero (input d, output reg q);
  initial q = 1'b0;
  always @($global_clock) q <= d;
endmodule
