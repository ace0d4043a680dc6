// Table macro for the lane pair: read data given by the pair, last access kept for its rules
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // driven by the pair
  wire [31:0] word;

  logic        last_ce;
  logic        last_we;
  logic [7:0]  last_addr;
  logic [31:0] last_wd;

  always_ff @(posedge clk) begin
    last_ce   <= ce_in;
    last_we   <= we_in;
    last_addr <= addr_in;
    last_wd   <= wd_in;
  end

  assign rd_out = word;

endmodule
