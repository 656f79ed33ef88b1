// Halving radix-2 butterfly, or pass-through while the stored half leaves.
module fft_butterfly (
  input  logic        first,
  input  logic [31:0] stored,     // {im, re}
  input  logic [31:0] incoming,
  output logic [31:0] out,
  output logic [31:0] keep        // into the delay line
);

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  // Differences wrap in 17 bits, so 32767 - (-32768) halves to -32768.
  assign sum_re  = 17'(signed'(stored[15:0]))  + 17'(signed'(incoming[15:0]))  + 17'sd1;
  assign sum_im  = 17'(signed'(stored[31:16])) + 17'(signed'(incoming[31:16])) + 17'sd1;
  assign diff_re = 17'(signed'(stored[15:0]))  - 17'(signed'(incoming[15:0]))  + 17'sd1;
  assign diff_im = 17'(signed'(stored[31:16])) - 17'(signed'(incoming[31:16])) + 17'sd1;

  assign out  = first ? stored   : {sum_im[16:1], sum_re[16:1]};
  assign keep = first ? incoming : {diff_im[16:1], diff_re[16:1]};

endmodule
