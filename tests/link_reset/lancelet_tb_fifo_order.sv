// Word order through one FIFO of a link, from its write end to its read end, read by hierarchy
`timescale 1ns/1ps

module lancelet_tb_fifo_order #(
  parameter string NAME     = "",
  parameter int    WIDTH    = 8,
  parameter bit    REQUESTS = 1'b1
) (
  input logic             wr_clk,
  input logic             wr_clear,
  input logic             wr_push,
  input logic [WIDTH-1:0] wr_data,
  input logic             rd_clk,
  input logic             rd_clear,
  input logic             rd_take,
  input logic [WIDTH-1:0] rd_data
);

  import lancelet_tb_pkg::*;

  localparam int HISTORY = 64;
  localparam int REPORTED = 4;

  typedef struct {
    realtime          at;
    bit               clear;
    bit               first;
    logic [WIDTH-1:0] data;
  } write_event_t;

  write_event_t     written [$];
  logic [WIDTH-1:0] queued [$];
  logic [WIDTH-1:0] before_reset [$];
  logic [WIDTH-1:0] taken [$];
  bit               write_cleared = 1'b0;
  bit               read_cleared = 1'b0;

  int pushes = 0;
  int takes = 0;
  int write_clears = 0;
  int never_pushed = 0;
  int taken_twice = 0;
  int out_of_order = 0;
  int taken_late = 0;

  function automatic string word_text(logic [WIDTH-1:0] word);
    logic [51:0] wide;
    wide = 52'(word);
    if (REQUESTS)
      return $sformatf("command %0d address 0x%04h data 0x%08h tag %0d", wide[51:49], wide[48:33], wide[32:1],
                       wide[0]);
    return $sformatf("%s data 0x%08h tag %0d", wide[33] ? "busy" : "answer", wide[32:1], wide[0]);
  endfunction

  function automatic bit was_taken(logic [WIDTH-1:0] word);
    foreach (taken[k]) if (taken[k] === word) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit was_dropped(logic [WIDTH-1:0] word);
    foreach (before_reset[k]) if (before_reset[k] === word) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void note_taken(logic [WIDTH-1:0] word);
    taken.push_back(word);
    if (taken.size() > HISTORY) void'(taken.pop_front());
  endfunction

  // Both ends clear in a link reset. Every word pushed before it is dropped, taken or not. The design starts
  // from random values, so nothing is judged until each end has cleared once.
  function automatic void link_reset(bit write_end, bit first);
    foreach (taken[k]) before_reset.push_back(taken[k]);
    foreach (queued[k]) before_reset.push_back(queued[k]);
    while (before_reset.size() > HISTORY) void'(before_reset.pop_front());
    queued.delete();
    taken.delete();
    if (write_end && first) write_clears++;
    if (write_end) write_cleared = 1'b1;
    else read_cleared = 1'b1;
  endfunction

  // Write-end events strictly before t, so that a word taken on a clock edge is judged against what the
  // write end held before any write-end edge at the same instant
  function automatic void catch_up(realtime t);
    while (written.size() > 0 && written[0].at < t) begin
      write_event_t item;
      item = written.pop_front();
      if (item.clear) begin
        link_reset(1'b1, item.first);
      end else if (write_cleared) begin
        queued.push_back(item.data);
        pushes++;
      end
    end
  endfunction

  function automatic void complain(string what, logic [WIDTH-1:0] word);
    int count;
    count = never_pushed + taken_twice + out_of_order + taken_late;
    if (count <= REPORTED)
      fail($sformatf("link order: %s: read end took %s, %s", NAME, word_text(word), what));
  endfunction

  function automatic void take(logic [WIDTH-1:0] word);
    int ahead;
    takes++;
    if (queued.size() > 0 && queued[0] === word) begin
      void'(queued.pop_front());
      note_taken(word);
      return;
    end
    ahead = -1;
    foreach (queued[k]) if (ahead < 0 && queued[k] === word) ahead = k;
    if (ahead > 0) begin
      out_of_order++;
      complain($sformatf("%0d words after the oldest word pushed and not yet taken", ahead), word);
      repeat (ahead + 1) void'(queued.pop_front());
    end else if (was_taken(word)) begin
      taken_twice++;
      complain("which it had taken before since the latest link reset", word);
    end else if (was_dropped(word)) begin
      taken_late++;
      complain("which was pushed before the latest link reset", word);
    end else begin
      never_pushed++;
      complain(queued.size() > 0 ? $sformatf("which was never pushed (oldest pushed: %s)", word_text(queued[0]))
                                 : "which was never pushed (nothing pushed since the latest link reset)", word);
    end
    note_taken(word);
  endfunction

  bit wr_clearing = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_clear === 1'b1) begin
      written.push_back('{$realtime, 1'b1, !wr_clearing, '0});
    end else if (wr_push === 1'b1) begin
      written.push_back('{$realtime, 1'b0, 1'b0, wr_data});
    end
    wr_clearing = (wr_clear === 1'b1);
  end

  always @(posedge rd_clk) begin
    catch_up($realtime);
    if (rd_take === 1'b1 && write_cleared && read_cleared) take(rd_data);
    if (rd_clear === 1'b1) link_reset(1'b0, 1'b0);
  end

  function automatic int errors();
    return never_pushed + taken_twice + out_of_order + taken_late;
  endfunction

  function automatic string summary();
    return $sformatf("%s %0d pushed, %0d taken, link resets %0d%s", NAME, pushes, takes, write_clears,
                     (errors() > 0) ? $sformatf(", %0d taken out of order", errors()) : "");
  endfunction

endmodule
