// Reduced block: the ports and no cells
module lancelet (clk_core,
    mark_start,
    rst_core_n,
    scan_en,
    dac_i,
    trig_profile);
 input clk_core;
 output mark_start;
 input rst_core_n;
 input scan_en;
 output [3:0] dac_i;
 input [2:0] trig_profile;

endmodule
