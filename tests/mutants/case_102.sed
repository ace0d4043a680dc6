# Bad case of the proof of survivor 102: tbl_req_wdata loads at stage[2], one edge after the request
s/^        tbl_req_wdata <= cmd_data;$/      end\n      if (stage[2]) begin\n        tbl_req_wdata <= cmd_data;/
