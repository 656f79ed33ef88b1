module tile (clk, rst_n, din, dout);
 input clk;
 input rst_n;
 input [2:0] din;
 output dout;

 wire n1;

 DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(n1), .QN(dout));
 NAND2xp33_ASAP7_75t_L u1 (.A(din[0]), .B(rst_n), .Y(n1));
endmodule
