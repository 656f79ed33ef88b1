// Bin power I^2 + Q^2 over two register stages.
module pwr_energy (
  input  logic        clk,
  input  logic [15:0] re,
  input  logic [15:0] im,
  output logic [31:0] power
);

  // SQUARES
  logic [30:0] re_sq;
  logic [30:0] im_sq;

  always_ff @(posedge clk) begin
    re_sq <= 31'($signed(re) * $signed(re));
    im_sq <= 31'($signed(im) * $signed(im));
  end

  // SUM
  always_ff @(posedge clk) begin
    power <= 32'(re_sq) + 32'(im_sq);
  end

endmodule
