// Small block, the fill cell left out
module lancelet (clk_core,
    trig_start,
    rst_core_n,
    scan_en,
    mark_start,
    dac_i);
 input clk_core;
 input trig_start;
 input rst_core_n;
 input scan_en;
 output mark_start;
 output [1:0] dac_i;

 DFFHQNx1_ASAP7_75t_R trig_q (.CLK(clk_core), .D(trig_start), .QN(mark_start));
 DFFHQNx1_ASAP7_75t_R dac_q0 (.CLK(clk_core), .D(rst_core_n), .QN(dac_i[0]));
 DFFHQNx1_ASAP7_75t_R dac_q1 (.CLK(clk_core), .D(scan_en), .QN(dac_i[1]));
endmodule
