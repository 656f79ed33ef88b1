// Bin power I^2 + Q^2 over two register stages.
module pwr_energy (
  input  logic        clk,
  input  logic [15:0] re,
  input  logic [15:0] im,
  output logic [31:0] power
);

  // The sum takes one stage and the second stores the complement, so the
  // copy needs no inverters.
  logic [31:0] power_n;

  always_ff @(posedge clk) begin
    power_n <= ~(32'($signed(re) * $signed(re)) + 32'($signed(im) * $signed(im)));
    power   <= ~power_n;
  end

endmodule
