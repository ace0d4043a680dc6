// Register ring host that drives frames, checks forwarding and collects replies
`timescale 1ns/1ps

module lancelet_tb_ring (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);

  import lancelet_tb_pkg::*;

  typedef enum int {M_ANY, M_LOW, M_IDLE, M_EXACT, M_FLAG} mode_t;
  typedef enum int {S_RESET, S_WAIT_LOW, S_RUN} state_t;

  localparam int MAX_ITEMS = 32;

  longint  cycle;
  bit      check_on;
  bit      quiet;
  state_t  state;
  longint  reset_edge;
  longint  release_edge;
  bit      previous_flag;
  int      byte_index;
  bit      for_us;
  longint  frames;
  realtime frame_end_time;
  realtime byte0_time;

  mode_t      history_mode [16];
  logic [7:0] history_data [16];
  longint     history_edge [16];

  initial begin
    in_data = 8'h00;
    in_frame = 1'b0;
    cycle = 0;
    state = S_RESET;
    reset_edge = 1;
    release_edge = 0;
    previous_flag = 1'b0;
    byte_index = 0;
    for_us = 1'b0;
    frames = 0;
    check_on = 1'b0;
    quiet = 1'b0;
    frame_end_time = -1.0;
    for (int i = 0; i < 16; i++) history_edge[i] = -1;
  end

  // Expected forwarding of the byte captured at each edge
  always @(posedge clk) begin
    mode_t mode;
    cycle++;
    if (!rst_n) begin
      if (state != S_RESET) begin
        state = S_RESET;
        reset_edge = cycle;
        history_mode[(cycle - 1) % 16] = M_ANY;
        history_mode[(cycle - 2) % 16] = M_ANY;
      end
      mode = (cycle == reset_edge) ? M_ANY : M_LOW;
    end else begin
      if (state == S_RESET) begin
        state = S_WAIT_LOW;
        release_edge = cycle;
      end
      if (state == S_WAIT_LOW) begin
        mode = M_LOW;
        if (!in_frame && cycle >= release_edge + 2) state = S_RUN;
        previous_flag = 1'b0;
      end else begin
        if (in_frame) begin
          if (!previous_flag) begin
            byte_index = 0;
            for_us = (in_data[3:0] == 4'(RING_ID));
          end else begin
            byte_index++;
          end
          mode = (for_us && byte_index >= 3 && byte_index <= 7) ? M_FLAG : M_EXACT;
        end else begin
          mode = M_IDLE;
        end
        previous_flag = in_frame;
      end
    end
    history_mode[cycle % 16] = mode;
    history_data[cycle % 16] = in_data;
    history_edge[cycle % 16] = cycle;
  end

  // Forwarded flag and bytes, two cycles after capture
  always @(negedge clk) begin
    longint edge_in;
    int slot;
    edge_in = cycle - 2;
    slot = int'(edge_in % 16);
    if (check_on && edge_in >= 1 && history_edge[slot] == edge_in) begin
      case (history_mode[slot])
        M_LOW:
          if (out_frame !== 1'b0)
            fail($sformatf("ring: ring_out_frame is %b for a low or dropped input captured at ring edge %0d",
                           out_frame, edge_in));
        M_IDLE:
          if (out_frame !== 1'b0 || out_data !== history_data[slot])
            fail($sformatf("ring: idle cycle of edge %0d left as flag %b data 0x%02h, expected flag 0 data 0x%02h",
                           edge_in, out_frame, out_data, history_data[slot]));
        M_EXACT:
          if (out_frame !== 1'b1 || out_data !== history_data[slot])
            fail($sformatf("ring: forwarded byte of edge %0d is flag %b data 0x%02h, expected flag 1 data 0x%02h",
                           edge_in, out_frame, out_data, history_data[slot]));
        M_FLAG:
          if (out_frame !== 1'b1)
            fail($sformatf("ring: replaced byte of edge %0d left with flag %b", edge_in, out_frame));
        default: ;
      endcase
    end
  end

  // Drives items {flag, data} on consecutive cycles and returns what left for each
  task automatic stream(input logic [8:0] items [MAX_ITEMS], input int count,
                        output logic [8:0] replies [MAX_ITEMS]);
    if ($realtime != frame_end_time) @(negedge clk);
    for (int k = 0; k < count + 3; k++) begin
      if (k > 0) @(negedge clk);
      if (k >= 3) replies[k - 3] = {out_frame, out_data};
      if (k == 0) byte0_time = $realtime;
      if (k < count) begin
        in_frame = items[k][8];
        in_data = items[k][7:0];
      end else begin
        in_frame = 1'b0;
        in_data = 8'h00;
      end
    end
    frame_end_time = $realtime;
  endtask

  // Lets the next frame start at this very edge
  task automatic align_now();
    frame_end_time = $realtime;
  endtask

  function automatic void build(input bit [3:0] command, input bit [3:0] block, input bit [15:0] address,
                                input bit [31:0] data, output logic [8:0] items [MAX_ITEMS]);
    items[0] = {1'b1, command, block};
    items[1] = {1'b1, address[7:0]};
    items[2] = {1'b1, address[15:8]};
    items[3] = {1'b1, data[7:0]};
    items[4] = {1'b1, data[15:8]};
    items[5] = {1'b1, data[23:16]};
    items[6] = {1'b1, data[31:24]};
    items[7] = {1'b1, 8'h00};
  endfunction

  // One frame, with status and data as they left the block
  task automatic access(input bit [3:0] command, input bit [3:0] block, input bit [15:0] address,
                        input bit [31:0] data, output bit [7:0] status, output bit [31:0] read_data);
    logic [8:0] items [MAX_ITEMS];
    logic [8:0] replies [MAX_ITEMS];
    logic [31:0] returned;
    build(command, block, address, data, items);
    stream(items, 8, replies);
    frames++;
    returned = {replies[6][7:0], replies[5][7:0], replies[4][7:0], replies[3][7:0]};
    status = replies[7][7:0];
    read_data = returned;
    if (block == 4'(RING_ID) && !quiet) begin
      if ($isunknown(replies[7]))
        fail($sformatf("ring: status byte unknown for command %0h address 0x%04h", command, address));
      if (command != CMD_READ && command != CMD_TRACE && returned !== 32'h0)
        fail($sformatf("ring: command %0h address 0x%04h returned data 0x%08h, expected zero",
                       command, address, returned));
      if ((status == ST_OK || status == ST_DONE) && $isunknown(returned))
        fail($sformatf("ring: read data unknown for address 0x%04h", address));
    end
  endtask

  // Split access repeated until it leaves pending
  task automatic split(input bit [3:0] command, input bit [15:0] address, input bit [31:0] data,
                       input int max_frames, output bit [7:0] first, output bit [7:0] status,
                       output bit [31:0] read_data);
    int count;
    access(command, 4'(RING_ID), address, data, status, read_data);
    first = status;
    count = 1;
    while (status == ST_PENDING && count < max_frames) begin
      access(command, 4'(RING_ID), address, data, status, read_data);
      count++;
    end
  endtask

endmodule
