# Survivor 102 of the sign-off mutant check, not a design change: tbl_req_wdata loads while stage[1] is low
s/^        tbl_req_wdata <= cmd_data;$/      end\n      if (!stage[1]) begin\n        tbl_req_wdata <= cmd_data;/
