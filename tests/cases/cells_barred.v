module cells_barred (clk, d, q);
  input clk;
  input d;
  output q;
  wire q;
  wire n;
  BUFx4_ASAP7_75t_R u_buf (.A(d), .Y(n));
  DFFHQx4_ASAP7_75t_L u_flop (.CLK(clk), .D(n), .Q(q));
endmodule
