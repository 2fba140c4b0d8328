// Two flops of a slice, the second an SLVT flop that the kit update bans
module lme_slice (clk, d, q);
 input clk;
 input [1:0] d;
 output [1:0] q;

 DFFHQNx1_ASAP7_75t_L \q_reg[0]  (.CLK(clk), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_SL \q_reg[1]  (.CLK(clk), .D(d[1]), .QN(q[1]));
endmodule
