// Lane whose dec_uop[1] goes straight to its slot register
module lrb_lane (clk, dec_valid, dec_uop, ren_valid, ren_uop, scan_in, scan_out);
 input clk;
 input dec_valid;
 input [1:0] dec_uop;
 output ren_valid;
 output [1:0] ren_uop;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire scan_out_net_0;
 wire _000_;
 wire _001_;
 wire _002_;

 BUFx2_ASAP7_75t_R input1 (.A(dec_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(dec_uop[0]),
    .Y(net2));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in[0]),
    .Y(net3));
 SDFHx1_ASAP7_75t_R \north_q[0]$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(_000_),
    .SE(net1),
    .SI(net3));
 SDFHx1_ASAP7_75t_R \north_q[1]$_DFF_P_  (.CLK(clk),
    .D(dec_uop[1]),
    .QN(_001_),
    .SE(net1),
    .SI(_000_));
 INVx1_ASAP7_75t_R _003_ (.A(_000_),
    .Y(net4));
 INVx1_ASAP7_75t_R _004_ (.A(_001_),
    .Y(net5));
 INVx1_ASAP7_75t_R _005_ (.A(_001_),
    .Y(_002_));
 BUFx3_ASAP7_75t_R output4 (.A(net4),
    .Y(ren_uop[0]));
 BUFx3_ASAP7_75t_R output5 (.A(net5),
    .Y(ren_uop[1]));
 BUFx3_ASAP7_75t_R output6 (.A(_002_),
    .Y(ren_valid));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(_001_),
    .Y(scan_out_net_0));
 assign scan_out[0] = scan_out_net_0;
endmodule
