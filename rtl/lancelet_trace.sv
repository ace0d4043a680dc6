// Trace buffers of the monitor domain: four 256x64 macros that record the raw samples and the three loops' states.
// A capture starts from a TRACE_CONTROL write or from the chirp start and fills buffer 0 with four samples a word
// and buffers 1 to 3 with one word per loop window, each buffer stopping at 256 words. Trace reads use the same
// macro ports and are refused with busy while a capture runs, so a read never meets a capture write.
module lancelet_trace (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TRACE_CONTROL
  input  logic        control_write,
  input  logic [1:0]  control_data,
  input  logic        armed,
  input  logic        start_on_chirp,
  input  logic        chirp_start,

  // capture data
  input  logic [11:0] sample,
  input  logic        loop_word_valid,
  input  logic [63:0] loop_word0,
  input  logic [63:0] loop_word1,
  input  logic [63:0] loop_word2,

  // trace read
  input  logic        read_request,
  input  logic [10:0] read_address,
  output logic        read_valid,
  output logic        read_busy,
  output logic [31:0] read_data,

  // status
  output logic        running,
  output logic        done
);

  // transport from the bias controller
  logic [11:0]      sample_q;
  logic             loop_valid_q;
  logic [2:0][63:0] loop_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_q     <= '0;
      loop_valid_q <= 1'b0;
      loop_word_q  <= '0;
    end else begin
      sample_q     <= sample;
      loop_valid_q <= loop_word_valid;
      if (loop_word_valid) begin
        loop_word_q <= {loop_word2, loop_word1, loop_word0};
      end
    end
  end

  // start and stop
  logic [3:0] active;
  logic       done_q;
  logic       start;
  logic       stop;
  logic [3:0] last_write;

  assign running = |active;
  assign done    = done_q;

  // A write always clears done, so the host rearms the chirp start by writing TRACE_CONTROL again.
  assign start = control_write ? control_data[0] & control_data[1] & ~running
                               : armed & start_on_chirp & chirp_start & ~running & ~done_q;
  assign stop  = control_write & ~control_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      done_q <= 1'b0;
    end else begin
      if (stop) begin
        active <= '0;
      end else if (start) begin
        active <= '1;
      end else begin
        active <= active & ~last_write;
      end

      if (control_write) begin
        done_q <= 1'b0;
      end else if (running && (active & ~last_write) == '0) begin
        done_q <= 1'b1;
      end
    end
  end

  // raw sample packing
  logic [15:0]      sample_count;
  logic [2:0][11:0] packed_sample;
  logic             write_raw;
  logic [63:0]      raw_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count  <= '0;
      write_raw     <= 1'b0;
      raw_word      <= '0;
      packed_sample <= '0;
    end else begin
      write_raw <= 1'b0;
      if (start) begin
        sample_count <= '0;
      end else if (active[0]) begin
        sample_count <= sample_count + 1'b1;
        case (sample_count[1:0])
          2'd0: packed_sample[0] <= sample_q;
          2'd1: packed_sample[1] <= sample_q;
          2'd2: packed_sample[2] <= sample_q;
          default: begin
            raw_word  <= {sample_count - 16'd3, sample_q, packed_sample[2], packed_sample[1], packed_sample[0]};
            write_raw <= 1'b1;
          end
        endcase
      end
    end
  end

  // read sequencing
  logic             read_pending;
  logic             read_capture;
  logic [1:0]       read_buffer;
  logic [7:0]       read_word;
  logic             read_half;
  logic             read_valid_q;
  logic             read_busy_q;
  logic [31:0]      read_data_q;
  logic [3:0][63:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      read_buffer  <= '0;
      read_word    <= '0;
      read_half    <= 1'b0;
      read_valid_q <= 1'b0;
      read_busy_q  <= 1'b0;
      read_data_q  <= '0;
    end else begin
      read_pending <= read_request & ~running;
      read_capture <= read_pending;
      read_valid_q <= (read_request & running) | read_capture;
      read_busy_q  <= read_request & running;
      if (read_request) begin
        read_buffer <= read_address[10:9];
        read_word   <= read_address[8:1];
        read_half   <= read_address[0];
        read_data_q <= '0;
      end else if (read_capture) begin
        read_data_q <= read_half ? ram_rdata[read_buffer][63:32] : ram_rdata[read_buffer][31:0];
      end
    end
  end

  assign read_valid = read_valid_q;
  assign read_busy  = read_busy_q;
  assign read_data  = read_data_q;

  // write requests and addresses
  logic [3:0]       write_request;
  logic [3:0][7:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0]       read_slot;

  // A capture can start while a read is in its macro cycle. Only a loop word can fall on that cycle,
  // and it is skipped, so the buffer begins with the next window.
  assign read_slot          = {4{read_pending}} & (4'b0001 << read_buffer);
  assign write_request[0]   = write_raw & active[0];
  assign write_request[3:1] = {3{loop_valid_q}} & active[3:1] & ~read_slot[3:1];
  assign write_data[0]      = raw_word;
  assign write_data[1]      = loop_word_q[0];
  assign write_data[2]      = loop_word_q[1];
  assign write_data[3]      = loop_word_q[2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      last_write[b] = write_request[b] & (write_address[b] == 8'hff);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (start) begin
          write_address[b] <= '0;
        end else if (write_request[b]) begin
          write_address[b] <= write_address[b] + 1'b1;
        end
      end
    end
  end

  // buffers
  for (genvar b = 0; b < 4; b++) begin : gen_buffer
    logic [7:0] ram_address;

    assign ram_address = write_request[b] ? write_address[b] : read_word;

    lancelet_sram_256x64 u_buffer (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_request[b] | read_slot[b]),
      .we      (write_request[b]),
      .addr    (ram_address),
      .wdata   (write_data[b]),
      .rdata   (ram_rdata[b])
    );
  end

endmodule
