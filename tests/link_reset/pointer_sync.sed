# The link proofs' copy of the FIFO: each Gray pointer synchronizer takes the model that knows the launching clock
s/^  lancelet_sync #(.STAGES(WR_STAGES), .WIDTH(ADDR + 1)) u_rd_ptr_sync ($/  lancelet_pointer_sync #(.STAGES(WR_STAGES), .WIDTH(ADDR + 1)) u_rd_ptr_sync (\n    .src_clk (rd_clk),/
s/^  lancelet_sync #(.STAGES(RD_STAGES), .WIDTH(ADDR + 1)) u_wr_ptr_sync ($/  lancelet_pointer_sync #(.STAGES(RD_STAGES), .WIDTH(ADDR + 1)) u_wr_ptr_sync (\n    .src_clk (wr_clk),/
