// Integrated clock gate of the kit, behind a wrapper.
module clock_gate (
  input  logic clk,
  input  logic enable,       // sampled while clk is low
  input  logic test_enable,  // forces the clock through
  output logic gated_clk
);

  ICGx4_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
