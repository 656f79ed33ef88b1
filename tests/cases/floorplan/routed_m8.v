module lorikeet_cca (clk_core,
    clk_reg,
    clk_smp,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input clk_reg;
 input clk_smp;
 input scan_en;
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire scan_in_1_held;
 wire q_2;
 wire q_2_n;
 wire d_0;
 wire d_1;
 wire d_2;
 wire d_3;
 wire d_4;
 wire d_5;
 wire d_6;
 wire d_7;
 wire d_8;
 wire d_9;

 SDFHx1_ASAP7_75t_L stage_0 (.CLK(clk_core),
    .QN(scan_out[0]),
    .D(d_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L stage_1 (.CLK(clk_core),
    .QN(scan_out[1]),
    .D(d_1),
    .SE(scan_en),
    .SI(scan_in_1_held));
 SDFHx1_ASAP7_75t_L stage_2 (.CLK(clk_core),
    .QN(q_2),
    .D(d_2),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L stage_3 (.CLK(clk_core),
    .QN(scan_out[3]),
    .D(d_3),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L stage_4 (.CLK(clk_core),
    .QN(scan_out[4]),
    .D(d_4),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L stage_5 (.CLK(clk_core),
    .QN(scan_out[5]),
    .D(d_5),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L stage_6 (.CLK(clk_core),
    .QN(scan_out[6]),
    .D(d_6),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L stage_7 (.CLK(clk_core),
    .QN(scan_out[7]),
    .D(d_7),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L stage_8 (.CLK(clk_smp),
    .QN(scan_out[8]),
    .D(d_8),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L stage_9 (.CLK(clk_reg),
    .QN(scan_out[9]),
    .D(d_9),
    .SE(scan_en),
    .SI(scan_in[9]));
 BUFx2_ASAP7_75t_L hold1 (.A(scan_in[1]),
    .Y(scan_in_1_held));
 INVx1_ASAP7_75t_L inv_a (.A(q_2),
    .Y(q_2_n));
 INVx1_ASAP7_75t_L inv_b (.A(q_2_n),
    .Y(scan_out[2]));
endmodule
