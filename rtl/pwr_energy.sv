// Bin power I^2 + Q^2 over three register stages.
module pwr_energy (
  input  logic        clk,
  input  logic [15:0] re,
  input  logic [15:0] im,
  output logic [31:0] power
);

  // Each part is split into a signed upper byte h and an unsigned lower byte l,
  // so x^2 = h^2 * 2^16 + h*l * 2^9 + l^2 and every product is 8 by 9 bits.

  // BYTE PRODUCTS
  logic signed [7:0]  re_hi;
  logic signed [7:0]  im_hi;
  logic signed [8:0]  re_lo;
  logic signed [8:0]  im_lo;
  logic signed [15:0] re_hh;
  logic signed [16:0] re_hl;
  logic        [15:0] re_ll;
  logic signed [15:0] im_hh;
  logic signed [16:0] im_hl;
  logic        [15:0] im_ll;

  assign re_hi = re[15:8];
  assign im_hi = im[15:8];
  assign re_lo = {1'b0, re[7:0]};
  assign im_lo = {1'b0, im[7:0]};

  always_ff @(posedge clk) begin
    re_hh <= re_hi * re_hi;
    re_hl <= re_hi * re_lo;
    re_ll <= re[7:0] * re[7:0];
    im_hh <= im_hi * im_hi;
    im_hl <= im_hi * im_lo;
    im_ll <= im[7:0] * im[7:0];
  end

  // SQUARES
  logic signed [31:0] re_sq;
  logic signed [31:0] im_sq;

  always_ff @(posedge clk) begin
    re_sq <= (32'(re_hh) <<< 16) + (32'(re_hl) <<< 9) + $signed({16'd0, re_ll});
    im_sq <= (32'(im_hh) <<< 16) + (32'(im_hl) <<< 9) + $signed({16'd0, im_ll});
  end

  // SUM
  always_ff @(posedge clk) begin
    power <= re_sq + im_sq;
  end

endmodule
