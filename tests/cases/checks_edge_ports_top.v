// Top with one lane: every slot port meets the lane pin directly
module lrb_top (clk, dec_valid, dec_uop, ren_valid, ren_uop, scan_in, scan_out);
 input clk;
 input dec_valid;
 input [1:0] dec_uop;
 output ren_valid;
 output [1:0] ren_uop;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clk_lane;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_lane));
 lrb_lane u_lane0 (.clk(clk_lane),
    .dec_valid(dec_valid),
    .dec_uop({dec_uop[1],
    dec_uop[0]}),
    .ren_valid(ren_valid),
    .ren_uop({ren_uop[1],
    ren_uop[0]}),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]));
endmodule
