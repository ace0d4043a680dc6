# Survivor 18 of the sign-off mutant check, not a design change: the first stage of the monitor link's response write-pointer synchronizer loses its reset
s/^  parameter int WIDTH  = 1$/  parameter int WIDTH  = 1,\n  parameter int UNRESET_STAGE = -1/
/^        stage_q\[i\] <= '0;$/{
n
a\
      if (UNRESET_STAGE == 0) begin\
        stage_q[0] <= d;\
      end
}
s/^  parameter int RD_INTERVAL = 1$/  parameter int RD_INTERVAL = 1,\n  parameter int RD_UNRESET_STAGE = -1/
s/^  lancelet_sync #(.STAGES(RD_STAGES), .WIDTH(ADDR + 1)) u_wr_ptr_sync ($/  lancelet_sync #(.STAGES(RD_STAGES), .WIDTH(ADDR + 1), .UNRESET_STAGE(RD_UNRESET_STAGE)) u_wr_ptr_sync (/
s/^  parameter int FAR_PUSH_INTERVAL = 1$/  parameter int FAR_PUSH_INTERVAL = 1,\n  parameter int RSP_UNRESET_STAGE = -1/
s/^    .WR_INTERVAL (FAR_PUSH_INTERVAL)$/    .WR_INTERVAL (FAR_PUSH_INTERVAL),\n    .RD_UNRESET_STAGE (RSP_UNRESET_STAGE)/
s/^  lancelet_link #(.FAR_STAGES(2), .FAR_POP_INTERVAL(2), .FAR_PUSH_INTERVAL(3)) u_link_mon ($/  lancelet_link #(.FAR_STAGES(2), .FAR_POP_INTERVAL(2), .FAR_PUSH_INTERVAL(3), .RSP_UNRESET_STAGE(0)) u_link_mon (/
