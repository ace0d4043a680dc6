// Release lane and survivor 21's lane side by side from reset, with the tables' read data shared
// Each table returns free data, the same in both lanes whenever both made the same access at the last edge.
// That is sound only while both lanes write the same words, which is checked beside the outputs.
module lancelet_lane_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] f0,
  input  logic [39:0] p0,
  input  logic [39:0] slope0,
  input  logic [39:0] slope1,
  input  logic [39:0] slope2,
  input  logic [39:0] slope3,
  input  logic [25:0] bound1,
  input  logic [25:0] bound2,
  input  logic [25:0] bound3,
  input  logic [25:0] length,
  input  logic [2:0]  seg_count,
  input  logic [15:0] scale_i,
  input  logic [15:0] scale_q,
  input  logic [15:0] offset_i,
  input  logic [15:0] offset_q,
  input  logic [15:0] skew,
  input  logic        tbl_write,
  input  logic        tbl_read,
  input  logic [1:0]  tbl_class,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  input  logic [3:0][31:0] golden_words,
  input  logic [3:0][31:0] mutant_words
);

  logic [31:0] golden_rdata;
  logic [9:0]  golden_code_i;
  logic [9:0]  golden_code_q;
  logic [31:0] mutant_rdata;
  logic [9:0]  mutant_code_i;
  logic [9:0]  mutant_code_q;

  lancelet_lane #(.LANES(4), .LANE(3)) u_golden (
    .clk (clk), .rst (rst), .scan_en (scan_en), .start (start), .f0 (f0), .p0 (p0),
    .slope0 (slope0), .slope1 (slope1), .slope2 (slope2), .slope3 (slope3),
    .bound1 (bound1), .bound2 (bound2), .bound3 (bound3), .length (length), .seg_count (seg_count),
    .scale_i (scale_i), .scale_q (scale_q), .offset_i (offset_i), .offset_q (offset_q), .skew (skew),
    .tbl_write (tbl_write), .tbl_read (tbl_read), .tbl_class (tbl_class), .tbl_addr (tbl_addr),
    .tbl_wdata (tbl_wdata), .tbl_rdata (golden_rdata), .code_i (golden_code_i), .code_q (golden_code_q)
  );

  lancelet_lane_mutant #(.LANES(4), .LANE(3)) u_mutant (
    .clk (clk), .rst (rst), .scan_en (scan_en), .start (start), .f0 (f0), .p0 (p0),
    .slope0 (slope0), .slope1 (slope1), .slope2 (slope2), .slope3 (slope3),
    .bound1 (bound1), .bound2 (bound2), .bound3 (bound3), .length (length), .seg_count (seg_count),
    .scale_i (scale_i), .scale_q (scale_q), .offset_i (offset_i), .offset_q (offset_q), .skew (skew),
    .tbl_write (tbl_write), .tbl_read (tbl_read), .tbl_class (tbl_class), .tbl_addr (tbl_addr),
    .tbl_wdata (tbl_wdata), .tbl_rdata (mutant_rdata), .code_i (mutant_code_i), .code_q (mutant_code_q)
  );

  // from reset, with the unreset phase registers alike
  logic first = 1'b1;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) reset_done <= 1'b1;
  end

  always_comb begin
    if (first) begin
      assume (rst);
      assume (u_golden.u_phase_gen.frequency == u_mutant.u_phase_gen.frequency);
      assume (u_golden.u_phase_gen.phase == u_mutant.u_phase_gen.phase);
    end
  end

  // tables
  `define LANE_PAIR_TABLE(name, index) \
    assign u_golden.name.u_ram.word = golden_words[index]; \
    assign u_mutant.name.u_ram.word = mutant_words[index]; \
    always_comb begin \
      if (u_golden.name.u_ram.last_ce == u_mutant.name.u_ram.last_ce \
          && u_golden.name.u_ram.last_we == u_mutant.name.u_ram.last_we \
          && u_golden.name.u_ram.last_addr == u_mutant.name.u_ram.last_addr \
          && (!u_golden.name.u_ram.last_we || u_golden.name.u_ram.last_wd == u_mutant.name.u_ram.last_wd)) \
        assume (golden_words[index] == mutant_words[index]); \
      if (reset_done) begin \
        name``_writes: assert (u_golden.name.u_ram.we_in == u_mutant.name.u_ram.we_in \
          && (!u_golden.name.u_ram.we_in || (u_golden.name.u_ram.addr_in == u_mutant.name.u_ram.addr_in \
              && u_golden.name.u_ram.wd_in == u_mutant.name.u_ram.wd_in))); \
      end \
    end

  `LANE_PAIR_TABLE(u_qsine_i, 0)
  `LANE_PAIR_TABLE(u_qsine_q, 1)
  `LANE_PAIR_TABLE(u_asine_i, 2)
  `LANE_PAIR_TABLE(u_asine_q, 3)

  // lane outputs
  always_comb begin
    if (reset_done) begin
      rdata_equal: assert (golden_rdata == mutant_rdata);
      code_i_equal: assert (golden_code_i == mutant_code_i);
      code_q_equal: assert (golden_code_q == mutant_code_q);
    end
  end

endmodule
