// Asynchronous FIFO with Gray pointers and a qualified head register.
// The words stay in write-domain registers, and the read side loads its head register from
// them only when its synchronized write pointer shows the entry, so only the pointers pass
// through synchronizers. Each side's clear and hold come from the link-reset handshake and
// not from its domain reset, because one half must not clear while the other still reads it.
module lancelet_async_fifo #(
  parameter int WIDTH     = 8,
  parameter int DEPTH     = 8,
  parameter int WR_STAGES = 2,
  parameter int RD_STAGES = 2
) (
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_hold,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_hold,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL_MASK = (ADDR + 1)'(3) << (ADDR - 1);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  // write-side state
  logic [WIDTH-1:0] mem_q [DEPTH];
  logic [ADDR:0]    wr_bin_q;
  logic [ADDR:0]    wr_gray_q;
  logic [ADDR:0]    rd_gray_sync;
  logic [ADDR:0]    wr_bin_next;
  logic             push_ok;

  // read-side state
  logic [ADDR:0]    rd_bin_q;
  logic [ADDR:0]    rd_gray_q;
  logic [ADDR:0]    rd_next_bin_q;
  logic [ADDR:0]    rd_next_gray_q;
  logic [ADDR:0]    wr_gray_sync;
  logic             valid_q;
  logic [WIDTH-1:0] head_q;
  logic             pop_ok;
  logic [ADDR:0]    rd_bin_d;
  logic [ADDR:0]    rd_gray_d;
  logic [ADDR:0]    rd_next_bin_d;
  logic             entry_ready;
  logic [WIDTH-1:0] head_d;

  // write side
  lancelet_sync #(.STAGES(WR_STAGES), .WIDTH(ADDR + 1)) u_rd_ptr_sync (
    .clk (wr_clk),
    .rst (wr_clear | wr_hold),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  assign wr_full     = (wr_gray_q == (rd_gray_sync ^ FULL_MASK));
  assign push_ok     = wr_push & ~wr_hold & ~wr_full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        mem_q[i] <= '0;
      end
    end else if (push_ok) begin
      mem_q[wr_bin_q[ADDR-1:0]] <= wr_data;
      wr_bin_q                  <= wr_bin_next;
      wr_gray_q                 <= to_gray(wr_bin_next);
    end
  end

  // read side
  lancelet_sync #(.STAGES(RD_STAGES), .WIDTH(ADDR + 1)) u_wr_ptr_sync (
    .clk (rd_clk),
    .rst (rd_clear | rd_hold),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  // Both candidate heads come from registered pointers, so a late pop only steers a 2:1 mux.
  assign pop_ok        = rd_pop & valid_q;
  assign rd_bin_d      = pop_ok ? rd_next_bin_q : rd_bin_q;
  assign rd_gray_d     = pop_ok ? rd_next_gray_q : rd_gray_q;
  assign rd_next_bin_d = rd_bin_d + 1'b1;
  assign entry_ready   = (rd_gray_d != wr_gray_sync);
  assign head_d        = pop_ok ? mem_q[rd_next_bin_q[ADDR-1:0]] : mem_q[rd_bin_q[ADDR-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_q       <= '0;
      rd_gray_q      <= '0;
      rd_next_bin_q  <= (ADDR + 1)'(1);
      rd_next_gray_q <= (ADDR + 1)'(1);
      valid_q        <= 1'b0;
      head_q         <= '0;
    end else begin
      rd_bin_q       <= rd_bin_d;
      rd_gray_q      <= rd_gray_d;
      rd_next_bin_q  <= rd_next_bin_d;
      rd_next_gray_q <= to_gray(rd_next_bin_d);
      valid_q        <= entry_ready & ~rd_hold;
      if (entry_ready) begin
        head_q <= head_d;
      end
    end
  end

  assign rd_valid = valid_q;
  assign rd_data  = head_q;

endmodule
