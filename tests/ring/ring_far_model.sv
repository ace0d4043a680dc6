// Behavioural far side of a link: a register store, tables, trace words and a request log.
`timescale 1ns/1ps

package ring_tb_pkg;
  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic        tag;
  } request_t;
endpackage

module ring_far_model #(
  parameter int LATENCY       = 4,
  parameter bit REGISTER_POP  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        far_req_valid,
  input  logic [2:0]  far_req_kind,
  input  logic [15:0] far_req_addr,
  input  logic [31:0] far_req_data,
  input  logic        far_req_tag,
  output logic        far_req_pop,
  output logic        far_rsp_push,
  output logic        far_rsp_busy,
  output logic [31:0] far_rsp_data,
  output logic        far_rsp_tag,
  input  logic        far_rsp_ready,
  input  logic        far_link_ready,
  input  logic        stall,
  input  logic        refuse
);

  import ring_tb_pkg::request_t;

  logic [31:0] regs [int];
  logic [31:0] tables [int];
  request_t    log_q [$];
  int          responses;

  logic        waiting;
  int          count;
  logic        pop_q;
  logic        rsp_busy_n;
  logic [31:0] rsp_data_n;
  logic        rsp_tag_n;

  wire can_take = far_req_valid && far_link_ready && !stall && !waiting && !rst;

  assign far_req_pop = REGISTER_POP ? pop_q : (can_take && !pop_q);

  function automatic logic [31:0] table_default(input logic [15:0] addr);
    return {16'hAB00 ^ {addr[15:8], 8'h00}, addr};
  endfunction

  task automatic take(input request_t r);
    log_q.push_back(r);
    if (r.kind == 3'd0) begin
      regs[r.addr] = r.data;
    end else begin
      waiting    = 1'b1;
      count      = LATENCY;
      rsp_tag_n  = r.tag;
      rsp_busy_n = refuse && (r.kind != 3'd1);
      rsp_data_n = 32'd0;
      case (r.kind)
        3'd1: rsp_data_n = regs.exists(r.addr) ? regs[r.addr] : 32'd0;
        3'd2: if (!rsp_busy_n) tables[r.addr] = r.data;
        3'd3: if (!rsp_busy_n) rsp_data_n = tables.exists(r.addr) ? tables[r.addr] : table_default(r.addr);
        3'd4: if (!rsp_busy_n) rsp_data_n = 32'h7ACE_0000 ^ {16'd0, r.addr};
        default: ;
      endcase
    end
  endtask

  always @(posedge clk) begin
    far_rsp_push <= 1'b0;
    if (rst) begin
      regs.delete();
      waiting = 1'b0;
      pop_q   <= 1'b0;
    end else begin
      pop_q <= 1'b0;
      if (waiting && !far_link_ready) begin
        waiting = 1'b0;
      end else if (waiting && count > 0) begin
        count--;
      end else if (waiting && far_rsp_ready) begin
        far_rsp_push <= 1'b1;
        far_rsp_busy <= rsp_busy_n;
        far_rsp_data <= rsp_data_n;
        far_rsp_tag  <= rsp_tag_n;
        responses++;
        waiting = 1'b0;
      end else if (can_take && !pop_q) begin
        take({far_req_kind, far_req_addr, far_req_data, far_req_tag});
        pop_q <= 1'b1;
      end
    end
  end

  initial begin
    waiting      = 1'b0;
    responses    = 0;
    far_rsp_push = 1'b0;
    far_rsp_busy = 1'b0;
    far_rsp_data = '0;
    far_rsp_tag  = 1'b0;
  end

endmodule

// Checks one FIFO path: every word taken out was put in, in order and once. Words that a
// link reset flushes are skipped over, and once the write side clears, no word put in
// before the clear may come out.
module ring_transfer_check #(
  parameter int WIDTH = 8
) (
  input logic             wr_clk,
  input logic             wr_clear,
  input logic             wr_fire,
  input logic [WIDTH-1:0] wr_data,
  input logic             rd_clk,
  input logic             rd_fire,
  input logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] sent_q [$];
  int               delivered = 0;
  int               bad       = 0;

  always @(posedge wr_clk) begin
    if (wr_clear) sent_q.delete();
    else if (wr_fire) sent_q.push_back(wr_data);
  end

  always @(posedge rd_clk) begin
    if (rd_fire) begin
      int found;
      found = -1;
      foreach (sent_q[i]) begin
        if (found < 0 && sent_q[i] == rd_data) found = i;
      end
      if (found < 0) begin
        bad++;
        $display("FAIL %0t: %m delivered %h, which was never sent or was already delivered", $time, rd_data);
      end else begin
        repeat (found + 1) void'(sent_q.pop_front());
        delivered++;
      end
    end
  end

endmodule
