// One DDS lane: sample L n + LANE of every chirp in cycle n (L = LANES), I and Q. The broadcast is
// captured at edge 3, the accumulators hold cycle 0 after edge 5 and the codes leave at
// edge 18. The datapath runs on one gated clock that is open from the chirp start until
// the last code has cleared, and during reset. The four tables stay on the free clock
// for the table port, which is served only while the lane is idle.
module lancelet_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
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
  output logic [31:0] tbl_rdata,
  output logic [9:0]  code_i,
  output logic [9:0]  code_q
);

  // broadcast transport
  logic             begin_chirp;
  logic [39:0]      chirp_f0;
  logic [39:0]      chirp_p0;
  logic [3:0][39:0] chirp_slope;
  logic [2:0][25:0] chirp_bound;
  logic [25:0]      chirp_length;
  logic [2:0]       chirp_segments;

  always_ff @(posedge clk) begin
    if (rst) begin
      begin_chirp <= 1'b0;
      chirp_f0 <= '0;
      chirp_p0 <= '0;
      chirp_slope <= '0;
      chirp_bound <= '0;
      chirp_length <= '0;
      chirp_segments <= '0;
    end else begin
      begin_chirp <= start;
      if (start) begin
        chirp_f0 <= f0;
        chirp_p0 <= p0;
        chirp_slope <= {slope3, slope2, slope1, slope0};
        chirp_bound <= {bound3, bound2, bound1};
        chirp_length <= length;
        chirp_segments <= seg_count;
      end
    end
  end

  // datapath clock gate
  logic        datapath_clk;
  logic        setup;
  logic        sample_valid;
  logic [18:6] valid;
  logic        datapath_enable;

  assign datapath_enable = rst | begin_chirp | setup | sample_valid | (|valid);

  lancelet_clock_gate u_cg_datapath (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      setup <= 1'b0;
      valid <= '0;
    end else begin
      setup <= begin_chirp;
      valid <= {valid[17:6], sample_valid};
    end
  end

  // scale, offsets and skew, taken on every datapath cycle
  logic [15:0] arm_scale_i;
  logic [15:0] arm_scale_q;
  logic [15:0] arm_offset_i;
  logic [15:0] arm_offset_q;
  logic [15:0] iq_skew;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      arm_scale_i <= '0;
      arm_scale_q <= '0;
      arm_offset_i <= '0;
      arm_offset_q <= '0;
      iq_skew <= '0;
    end else begin
      arm_scale_i <= scale_i;
      arm_scale_q <= scale_q;
      arm_offset_i <= offset_i;
      arm_offset_q <= offset_q;
      iq_skew <= skew;
    end
  end

  // phase
  logic [39:0] phase;

  lancelet_phase_gen #(.LANES(LANES), .LANE(LANE)) u_phase_gen (
    .clk          (datapath_clk),
    .rst          (rst),
    .begin_chirp  (begin_chirp),
    .f0           (chirp_f0),
    .p0           (chirp_p0),
    .slope        (chirp_slope),
    .bound        (chirp_bound),
    .length       (chirp_length),
    .seg_count    (chirp_segments),
    .phase        (phase),
    .sample_valid (sample_valid)
  );

  logic unused_phase;
  assign unused_phase = ^phase[21:0];

  // table port
  logic        table_write;
  logic        table_read;
  logic [1:0]  table_class;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      table_read <= 1'b0;
      table_class <= '0;
      table_addr <= '0;
      table_wdata <= '0;
    end else begin
      table_write <= tbl_write;
      table_read <= tbl_read;
      table_class <= tbl_class;
      table_addr <= tbl_addr;
      table_wdata <= tbl_wdata;
    end
  end

  assign table_access = table_write | table_read;

  // Tables are enabled in every cycle out of reset, because the macro model returns X
  // from a cycle with the enable low. Holding it low in reset keeps an unknown address
  // at power-up from clearing a table.
  logic table_enable;

  assign table_enable = ~rst;

  // quarter sine
  logic [7:0]  sine_address_i;
  logic [7:0]  sine_address_q;
  logic [31:0] sine_word_i;
  logic [31:0] sine_word_q;
  logic [15:0] sine_i;
  logic [15:0] sine_q;

  lancelet_sram_256x32 u_qsine_i (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_enable),
    .we      (table_write && table_class == 2'd0),
    .addr    (table_access ? table_addr : sine_address_i),
    .wdata   (table_wdata),
    .rdata   (sine_word_i)
  );

  lancelet_sram_256x32 u_qsine_q (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_enable),
    .we      (table_write && table_class == 2'd0),
    .addr    (table_access ? table_addr : sine_address_q),
    .wdata   (table_wdata),
    .rdata   (sine_word_q)
  );

  lancelet_sine_lookup u_sine_i (
    .clk          (datapath_clk),
    .rst          (rst),
    .phase_word   (phase[39:22]),
    .phase_offset (18'h10000),
    .address      (sine_address_i),
    .table_word   (sine_word_i),
    .sine         (sine_i)
  );

  lancelet_sine_lookup u_sine_q (
    .clk          (datapath_clk),
    .rst          (rst),
    .phase_word   (phase[39:22]),
    .phase_offset ({{2{iq_skew[15]}}, iq_skew}),
    .address      (sine_address_q),
    .table_word   (sine_word_q),
    .sine         (sine_q)
  );

  // scale and offset
  logic [15:0] field_i;
  logic [15:0] field_q;

  lancelet_arm_scale u_scale_i (
    .clk    (datapath_clk),
    .rst    (rst),
    .sine   (sine_i),
    .scale  (arm_scale_i),
    .offset (arm_offset_i),
    .field  (field_i)
  );

  lancelet_arm_scale u_scale_q (
    .clk    (datapath_clk),
    .rst    (rst),
    .sine   (sine_q),
    .scale  (arm_scale_q),
    .offset (arm_offset_q),
    .field  (field_q)
  );

  // arcsine
  logic [7:0]  arcsine_address_i;
  logic [7:0]  arcsine_address_q;
  logic [31:0] arcsine_word_i;
  logic [31:0] arcsine_word_q;

  lancelet_sram_256x32 u_asine_i (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_enable),
    .we      (table_write && table_class == 2'd1),
    .addr    (table_access ? table_addr : arcsine_address_i),
    .wdata   (table_wdata),
    .rdata   (arcsine_word_i)
  );

  lancelet_sram_256x32 u_asine_q (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_enable),
    .we      (table_write && table_class == 2'd2),
    .addr    (table_access ? table_addr : arcsine_address_q),
    .wdata   (table_wdata),
    .rdata   (arcsine_word_q)
  );

  lancelet_arcsine u_arcsine_i (
    .clk          (datapath_clk),
    .rst          (rst),
    .field        (field_i),
    .address      (arcsine_address_i),
    .table_word   (arcsine_word_i),
    .sample_valid (valid[17]),
    .code         (code_i)
  );

  lancelet_arcsine u_arcsine_q (
    .clk          (datapath_clk),
    .rst          (rst),
    .field        (field_q),
    .address      (arcsine_address_q),
    .table_word   (arcsine_word_q),
    .sample_valid (valid[17]),
    .code         (code_q)
  );

  // table read-back
  logic        read_issued;
  logic        read_taken;
  logic [1:0]  read_class;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_taken <= 1'b0;
      read_class <= '0;
      read_word <= '0;
      tbl_rdata <= '0;
    end else begin
      read_issued <= table_read;
      read_taken <= read_issued;
      read_class <= table_class;
      if (read_issued) begin
        case (read_class)
          2'd0: read_word <= sine_word_i;
          2'd1: read_word <= sine_word_q;
          2'd2: read_word <= arcsine_word_i;
          default: read_word <= arcsine_word_q;
        endcase
      end
      if (read_taken) begin
        tbl_rdata <= read_word;
      end
    end
  end

endmodule
